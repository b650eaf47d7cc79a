# Feed points of the drop analysis, three along each M9 strap of a bump's own net under its pad.
# Copied from build/malinau_pcl_4k/final/power_sources.toml, which flow/top_final.tcl writes.
[power]
sources.VDD = [
  ["M9", 17.560, 22.370],
  ["M9", 17.560, 30.370],
  ["M9", 17.560, 38.370],
  ["M9", 11.160, 22.370],
  ["M9", 11.160, 30.370],
  ["M9", 11.160, 38.370],
  ["M9", 4.760, 22.370],
  ["M9", 4.760, 30.370],
  ["M9", 4.760, 38.370],
  ["M9", 17.560, 122.370],
  ["M9", 17.560, 130.370],
  ["M9", 17.560, 138.370],
  ["M9", 11.160, 122.370],
  ["M9", 11.160, 130.370],
  ["M9", 11.160, 138.370],
  ["M9", 4.760, 122.370],
  ["M9", 4.760, 130.370],
  ["M9", 4.760, 138.370],
  ["M9", 17.560, 222.370],
  ["M9", 17.560, 230.370],
  ["M9", 17.560, 238.370],
  ["M9", 11.160, 222.370],
  ["M9", 11.160, 230.370],
  ["M9", 11.160, 238.370],
  ["M9", 4.760, 222.370],
  ["M9", 4.760, 230.370],
  ["M9", 4.760, 238.370],
  ["M9", 17.560, 322.370],
  ["M9", 17.560, 330.370],
  ["M9", 17.560, 338.370],
  ["M9", 11.160, 322.370],
  ["M9", 11.160, 330.370],
  ["M9", 11.160, 338.370],
  ["M9", 4.760, 322.370],
  ["M9", 4.760, 330.370],
  ["M9", 4.760, 338.370],
  ["M9", 17.560, 422.370],
  ["M9", 17.560, 430.370],
  ["M9", 17.560, 438.370],
  ["M9", 11.160, 422.370],
  ["M9", 11.160, 430.370],
  ["M9", 11.160, 438.370],
  ["M9", 4.760, 422.370],
  ["M9", 4.760, 430.370],
  ["M9", 4.760, 438.370],
  ["M9", 17.560, 522.370],
  ["M9", 17.560, 530.370],
  ["M9", 17.560, 538.370],
  ["M9", 11.160, 522.370],
  ["M9", 11.160, 530.370],
  ["M9", 11.160, 538.370],
  ["M9", 4.760, 522.370],
  ["M9", 4.760, 530.370],
  ["M9", 4.760, 538.370],
  ["M9", 68.760, 72.370],
  ["M9", 68.760, 80.370],
  ["M9", 68.760, 88.370],
  ["M9", 62.360, 72.370],
  ["M9", 62.360, 80.370],
  ["M9", 62.360, 88.370],
  ["M9", 55.960, 72.370],
  ["M9", 55.960, 80.370],
  ["M9", 55.960, 88.370],
  ["M9", 68.760, 172.370],
  ["M9", 68.760, 180.370],
  ["M9", 68.760, 188.370],
  ["M9", 62.360, 172.370],
  ["M9", 62.360, 180.370],
  ["M9", 62.360, 188.370],
  ["M9", 55.960, 172.370],
  ["M9", 55.960, 180.370],
  ["M9", 55.960, 188.370],
  ["M9", 68.760, 272.370],
  ["M9", 68.760, 280.370],
  ["M9", 68.760, 288.370],
  ["M9", 62.360, 272.370],
  ["M9", 62.360, 280.370],
  ["M9", 62.360, 288.370],
  ["M9", 55.960, 272.370],
  ["M9", 55.960, 280.370],
  ["M9", 55.960, 288.370],
  ["M9", 68.760, 372.370],
  ["M9", 68.760, 380.370],
  ["M9", 68.760, 388.370],
  ["M9", 62.360, 372.370],
  ["M9", 62.360, 380.370],
  ["M9", 62.360, 388.370],
  ["M9", 55.960, 372.370],
  ["M9", 55.960, 380.370],
  ["M9", 55.960, 388.370],
  ["M9", 68.760, 472.370],
  ["M9", 68.760, 480.370],
  ["M9", 68.760, 488.370],
  ["M9", 62.360, 472.370],
  ["M9", 62.360, 480.370],
  ["M9", 62.360, 488.370],
  ["M9", 55.960, 472.370],
  ["M9", 55.960, 480.370],
  ["M9", 55.960, 488.370],
  ["M9", 68.760, 572.370],
  ["M9", 68.760, 580.370],
  ["M9", 68.760, 588.370],
  ["M9", 62.360, 572.370],
  ["M9", 62.360, 580.370],
  ["M9", 62.360, 588.370],
  ["M9", 55.960, 572.370],
  ["M9", 55.960, 580.370],
  ["M9", 55.960, 588.370],
  ["M9", 119.960, 22.370],
  ["M9", 119.960, 30.370],
  ["M9", 119.960, 38.370],
  ["M9", 113.560, 22.370],
  ["M9", 113.560, 30.370],
  ["M9", 113.560, 38.370],
  ["M9", 107.160, 22.370],
  ["M9", 107.160, 30.370],
  ["M9", 107.160, 38.370],
  ["M9", 119.960, 122.370],
  ["M9", 119.960, 130.370],
  ["M9", 119.960, 138.370],
  ["M9", 113.560, 122.370],
  ["M9", 113.560, 130.370],
  ["M9", 113.560, 138.370],
  ["M9", 107.160, 122.370],
  ["M9", 107.160, 130.370],
  ["M9", 107.160, 138.370],
  ["M9", 119.960, 222.370],
  ["M9", 119.960, 230.370],
  ["M9", 119.960, 238.370],
  ["M9", 113.560, 222.370],
  ["M9", 113.560, 230.370],
  ["M9", 113.560, 238.370],
  ["M9", 107.160, 222.370],
  ["M9", 107.160, 230.370],
  ["M9", 107.160, 238.370],
  ["M9", 119.960, 322.370],
  ["M9", 119.960, 330.370],
  ["M9", 119.960, 338.370],
  ["M9", 113.560, 322.370],
  ["M9", 113.560, 330.370],
  ["M9", 113.560, 338.370],
  ["M9", 107.160, 322.370],
  ["M9", 107.160, 330.370],
  ["M9", 107.160, 338.370],
  ["M9", 119.960, 422.370],
  ["M9", 119.960, 430.370],
  ["M9", 119.960, 438.370],
  ["M9", 113.560, 422.370],
  ["M9", 113.560, 430.370],
  ["M9", 113.560, 438.370],
  ["M9", 107.160, 422.370],
  ["M9", 107.160, 430.370],
  ["M9", 107.160, 438.370],
  ["M9", 119.960, 522.370],
  ["M9", 119.960, 530.370],
  ["M9", 119.960, 538.370],
  ["M9", 113.560, 522.370],
  ["M9", 113.560, 530.370],
  ["M9", 113.560, 538.370],
  ["M9", 107.160, 522.370],
  ["M9", 107.160, 530.370],
  ["M9", 107.160, 538.370],
  ["M9", 171.160, 72.370],
  ["M9", 171.160, 80.370],
  ["M9", 171.160, 88.370],
  ["M9", 164.760, 72.370],
  ["M9", 164.760, 80.370],
  ["M9", 164.760, 88.370],
  ["M9", 158.360, 72.370],
  ["M9", 158.360, 80.370],
  ["M9", 158.360, 88.370],
  ["M9", 171.160, 172.370],
  ["M9", 171.160, 180.370],
  ["M9", 171.160, 188.370],
  ["M9", 164.760, 172.370],
  ["M9", 164.760, 180.370],
  ["M9", 164.760, 188.370],
  ["M9", 158.360, 172.370],
  ["M9", 158.360, 180.370],
  ["M9", 158.360, 188.370],
  ["M9", 171.160, 272.370],
  ["M9", 171.160, 280.370],
  ["M9", 171.160, 288.370],
  ["M9", 164.760, 272.370],
  ["M9", 164.760, 280.370],
  ["M9", 164.760, 288.370],
  ["M9", 158.360, 272.370],
  ["M9", 158.360, 280.370],
  ["M9", 158.360, 288.370],
  ["M9", 171.160, 372.370],
  ["M9", 171.160, 380.370],
  ["M9", 171.160, 388.370],
  ["M9", 164.760, 372.370],
  ["M9", 164.760, 380.370],
  ["M9", 164.760, 388.370],
  ["M9", 158.360, 372.370],
  ["M9", 158.360, 380.370],
  ["M9", 158.360, 388.370],
  ["M9", 171.160, 472.370],
  ["M9", 171.160, 480.370],
  ["M9", 171.160, 488.370],
  ["M9", 164.760, 472.370],
  ["M9", 164.760, 480.370],
  ["M9", 164.760, 488.370],
  ["M9", 158.360, 472.370],
  ["M9", 158.360, 480.370],
  ["M9", 158.360, 488.370],
  ["M9", 171.160, 572.370],
  ["M9", 171.160, 580.370],
  ["M9", 171.160, 588.370],
  ["M9", 164.760, 572.370],
  ["M9", 164.760, 580.370],
  ["M9", 164.760, 588.370],
  ["M9", 158.360, 572.370],
  ["M9", 158.360, 580.370],
  ["M9", 158.360, 588.370],
  ["M9", 215.960, 22.370],
  ["M9", 215.960, 30.370],
  ["M9", 215.960, 38.370],
  ["M9", 209.560, 22.370],
  ["M9", 209.560, 30.370],
  ["M9", 209.560, 38.370],
  ["M9", 203.160, 22.370],
  ["M9", 203.160, 30.370],
  ["M9", 203.160, 38.370],
  ["M9", 215.960, 122.370],
  ["M9", 215.960, 130.370],
  ["M9", 215.960, 138.370],
  ["M9", 209.560, 122.370],
  ["M9", 209.560, 130.370],
  ["M9", 209.560, 138.370],
  ["M9", 203.160, 122.370],
  ["M9", 203.160, 130.370],
  ["M9", 203.160, 138.370],
  ["M9", 215.960, 222.370],
  ["M9", 215.960, 230.370],
  ["M9", 215.960, 238.370],
  ["M9", 209.560, 222.370],
  ["M9", 209.560, 230.370],
  ["M9", 209.560, 238.370],
  ["M9", 203.160, 222.370],
  ["M9", 203.160, 230.370],
  ["M9", 203.160, 238.370],
  ["M9", 215.960, 322.370],
  ["M9", 215.960, 330.370],
  ["M9", 215.960, 338.370],
  ["M9", 209.560, 322.370],
  ["M9", 209.560, 330.370],
  ["M9", 209.560, 338.370],
  ["M9", 203.160, 322.370],
  ["M9", 203.160, 330.370],
  ["M9", 203.160, 338.370],
  ["M9", 215.960, 422.370],
  ["M9", 215.960, 430.370],
  ["M9", 215.960, 438.370],
  ["M9", 209.560, 422.370],
  ["M9", 209.560, 430.370],
  ["M9", 209.560, 438.370],
  ["M9", 203.160, 422.370],
  ["M9", 203.160, 430.370],
  ["M9", 203.160, 438.370],
  ["M9", 215.960, 522.370],
  ["M9", 215.960, 530.370],
  ["M9", 215.960, 538.370],
  ["M9", 209.560, 522.370],
  ["M9", 209.560, 530.370],
  ["M9", 209.560, 538.370],
  ["M9", 203.160, 522.370],
  ["M9", 203.160, 530.370],
  ["M9", 203.160, 538.370],
  ["M9", 267.160, 72.370],
  ["M9", 267.160, 80.370],
  ["M9", 267.160, 88.370],
  ["M9", 260.760, 72.370],
  ["M9", 260.760, 80.370],
  ["M9", 260.760, 88.370],
  ["M9", 254.360, 72.370],
  ["M9", 254.360, 80.370],
  ["M9", 254.360, 88.370],
  ["M9", 267.160, 172.370],
  ["M9", 267.160, 180.370],
  ["M9", 267.160, 188.370],
  ["M9", 260.760, 172.370],
  ["M9", 260.760, 180.370],
  ["M9", 260.760, 188.370],
  ["M9", 254.360, 172.370],
  ["M9", 254.360, 180.370],
  ["M9", 254.360, 188.370],
  ["M9", 267.160, 272.370],
  ["M9", 267.160, 280.370],
  ["M9", 267.160, 288.370],
  ["M9", 260.760, 272.370],
  ["M9", 260.760, 280.370],
  ["M9", 260.760, 288.370],
  ["M9", 254.360, 272.370],
  ["M9", 254.360, 280.370],
  ["M9", 254.360, 288.370],
  ["M9", 267.160, 372.370],
  ["M9", 267.160, 380.370],
  ["M9", 267.160, 388.370],
  ["M9", 260.760, 372.370],
  ["M9", 260.760, 380.370],
  ["M9", 260.760, 388.370],
  ["M9", 254.360, 372.370],
  ["M9", 254.360, 380.370],
  ["M9", 254.360, 388.370],
  ["M9", 267.160, 472.370],
  ["M9", 267.160, 480.370],
  ["M9", 267.160, 488.370],
  ["M9", 260.760, 472.370],
  ["M9", 260.760, 480.370],
  ["M9", 260.760, 488.370],
  ["M9", 254.360, 472.370],
  ["M9", 254.360, 480.370],
  ["M9", 254.360, 488.370],
  ["M9", 267.160, 572.370],
  ["M9", 267.160, 580.370],
  ["M9", 267.160, 588.370],
  ["M9", 260.760, 572.370],
  ["M9", 260.760, 580.370],
  ["M9", 260.760, 588.370],
  ["M9", 254.360, 572.370],
  ["M9", 254.360, 580.370],
  ["M9", 254.360, 588.370],
  ["M9", 318.360, 22.370],
  ["M9", 318.360, 30.370],
  ["M9", 318.360, 38.370],
  ["M9", 311.960, 22.370],
  ["M9", 311.960, 30.370],
  ["M9", 311.960, 38.370],
  ["M9", 305.560, 22.370],
  ["M9", 305.560, 30.370],
  ["M9", 305.560, 38.370],
  ["M9", 318.360, 122.370],
  ["M9", 318.360, 130.370],
  ["M9", 318.360, 138.370],
  ["M9", 311.960, 122.370],
  ["M9", 311.960, 130.370],
  ["M9", 311.960, 138.370],
  ["M9", 305.560, 122.370],
  ["M9", 305.560, 130.370],
  ["M9", 305.560, 138.370],
  ["M9", 318.360, 222.370],
  ["M9", 318.360, 230.370],
  ["M9", 318.360, 238.370],
  ["M9", 311.960, 222.370],
  ["M9", 311.960, 230.370],
  ["M9", 311.960, 238.370],
  ["M9", 305.560, 222.370],
  ["M9", 305.560, 230.370],
  ["M9", 305.560, 238.370],
  ["M9", 318.360, 322.370],
  ["M9", 318.360, 330.370],
  ["M9", 318.360, 338.370],
  ["M9", 311.960, 322.370],
  ["M9", 311.960, 330.370],
  ["M9", 311.960, 338.370],
  ["M9", 305.560, 322.370],
  ["M9", 305.560, 330.370],
  ["M9", 305.560, 338.370],
  ["M9", 318.360, 422.370],
  ["M9", 318.360, 430.370],
  ["M9", 318.360, 438.370],
  ["M9", 311.960, 422.370],
  ["M9", 311.960, 430.370],
  ["M9", 311.960, 438.370],
  ["M9", 305.560, 422.370],
  ["M9", 305.560, 430.370],
  ["M9", 305.560, 438.370],
  ["M9", 318.360, 522.370],
  ["M9", 318.360, 530.370],
  ["M9", 318.360, 538.370],
  ["M9", 311.960, 522.370],
  ["M9", 311.960, 530.370],
  ["M9", 311.960, 538.370],
  ["M9", 305.560, 522.370],
  ["M9", 305.560, 530.370],
  ["M9", 305.560, 538.370]
]
sources.VSS = [
  ["M9", 20.760, 72.370],
  ["M9", 20.760, 80.370],
  ["M9", 20.760, 88.370],
  ["M9", 14.360, 72.370],
  ["M9", 14.360, 80.370],
  ["M9", 14.360, 88.370],
  ["M9", 7.960, 72.370],
  ["M9", 7.960, 80.370],
  ["M9", 7.960, 88.370],
  ["M9", 20.760, 172.370],
  ["M9", 20.760, 180.370],
  ["M9", 20.760, 188.370],
  ["M9", 14.360, 172.370],
  ["M9", 14.360, 180.370],
  ["M9", 14.360, 188.370],
  ["M9", 7.960, 172.370],
  ["M9", 7.960, 180.370],
  ["M9", 7.960, 188.370],
  ["M9", 20.760, 272.370],
  ["M9", 20.760, 280.370],
  ["M9", 20.760, 288.370],
  ["M9", 14.360, 272.370],
  ["M9", 14.360, 280.370],
  ["M9", 14.360, 288.370],
  ["M9", 7.960, 272.370],
  ["M9", 7.960, 280.370],
  ["M9", 7.960, 288.370],
  ["M9", 20.760, 372.370],
  ["M9", 20.760, 380.370],
  ["M9", 20.760, 388.370],
  ["M9", 14.360, 372.370],
  ["M9", 14.360, 380.370],
  ["M9", 14.360, 388.370],
  ["M9", 7.960, 372.370],
  ["M9", 7.960, 380.370],
  ["M9", 7.960, 388.370],
  ["M9", 20.760, 472.370],
  ["M9", 20.760, 480.370],
  ["M9", 20.760, 488.370],
  ["M9", 14.360, 472.370],
  ["M9", 14.360, 480.370],
  ["M9", 14.360, 488.370],
  ["M9", 7.960, 472.370],
  ["M9", 7.960, 480.370],
  ["M9", 7.960, 488.370],
  ["M9", 20.760, 572.370],
  ["M9", 20.760, 580.370],
  ["M9", 20.760, 588.370],
  ["M9", 14.360, 572.370],
  ["M9", 14.360, 580.370],
  ["M9", 14.360, 588.370],
  ["M9", 7.960, 572.370],
  ["M9", 7.960, 580.370],
  ["M9", 7.960, 588.370],
  ["M9", 71.960, 22.370],
  ["M9", 71.960, 30.370],
  ["M9", 71.960, 38.370],
  ["M9", 65.560, 22.370],
  ["M9", 65.560, 30.370],
  ["M9", 65.560, 38.370],
  ["M9", 59.160, 22.370],
  ["M9", 59.160, 30.370],
  ["M9", 59.160, 38.370],
  ["M9", 52.760, 22.370],
  ["M9", 52.760, 30.370],
  ["M9", 52.760, 38.370],
  ["M9", 71.960, 122.370],
  ["M9", 71.960, 130.370],
  ["M9", 71.960, 138.370],
  ["M9", 65.560, 122.370],
  ["M9", 65.560, 130.370],
  ["M9", 65.560, 138.370],
  ["M9", 59.160, 122.370],
  ["M9", 59.160, 130.370],
  ["M9", 59.160, 138.370],
  ["M9", 52.760, 122.370],
  ["M9", 52.760, 130.370],
  ["M9", 52.760, 138.370],
  ["M9", 71.960, 222.370],
  ["M9", 71.960, 230.370],
  ["M9", 71.960, 238.370],
  ["M9", 65.560, 222.370],
  ["M9", 65.560, 230.370],
  ["M9", 65.560, 238.370],
  ["M9", 59.160, 222.370],
  ["M9", 59.160, 230.370],
  ["M9", 59.160, 238.370],
  ["M9", 52.760, 222.370],
  ["M9", 52.760, 230.370],
  ["M9", 52.760, 238.370],
  ["M9", 71.960, 322.370],
  ["M9", 71.960, 330.370],
  ["M9", 71.960, 338.370],
  ["M9", 65.560, 322.370],
  ["M9", 65.560, 330.370],
  ["M9", 65.560, 338.370],
  ["M9", 59.160, 322.370],
  ["M9", 59.160, 330.370],
  ["M9", 59.160, 338.370],
  ["M9", 52.760, 322.370],
  ["M9", 52.760, 330.370],
  ["M9", 52.760, 338.370],
  ["M9", 71.960, 422.370],
  ["M9", 71.960, 430.370],
  ["M9", 71.960, 438.370],
  ["M9", 65.560, 422.370],
  ["M9", 65.560, 430.370],
  ["M9", 65.560, 438.370],
  ["M9", 59.160, 422.370],
  ["M9", 59.160, 430.370],
  ["M9", 59.160, 438.370],
  ["M9", 52.760, 422.370],
  ["M9", 52.760, 430.370],
  ["M9", 52.760, 438.370],
  ["M9", 71.960, 522.370],
  ["M9", 71.960, 530.370],
  ["M9", 71.960, 538.370],
  ["M9", 65.560, 522.370],
  ["M9", 65.560, 530.370],
  ["M9", 65.560, 538.370],
  ["M9", 59.160, 522.370],
  ["M9", 59.160, 530.370],
  ["M9", 59.160, 538.370],
  ["M9", 52.760, 522.370],
  ["M9", 52.760, 530.370],
  ["M9", 52.760, 538.370],
  ["M9", 116.760, 72.370],
  ["M9", 116.760, 80.370],
  ["M9", 116.760, 88.370],
  ["M9", 110.360, 72.370],
  ["M9", 110.360, 80.370],
  ["M9", 110.360, 88.370],
  ["M9", 103.960, 72.370],
  ["M9", 103.960, 80.370],
  ["M9", 103.960, 88.370],
  ["M9", 116.760, 172.370],
  ["M9", 116.760, 180.370],
  ["M9", 116.760, 188.370],
  ["M9", 110.360, 172.370],
  ["M9", 110.360, 180.370],
  ["M9", 110.360, 188.370],
  ["M9", 103.960, 172.370],
  ["M9", 103.960, 180.370],
  ["M9", 103.960, 188.370],
  ["M9", 116.760, 272.370],
  ["M9", 116.760, 280.370],
  ["M9", 116.760, 288.370],
  ["M9", 110.360, 272.370],
  ["M9", 110.360, 280.370],
  ["M9", 110.360, 288.370],
  ["M9", 103.960, 272.370],
  ["M9", 103.960, 280.370],
  ["M9", 103.960, 288.370],
  ["M9", 116.760, 372.370],
  ["M9", 116.760, 380.370],
  ["M9", 116.760, 388.370],
  ["M9", 110.360, 372.370],
  ["M9", 110.360, 380.370],
  ["M9", 110.360, 388.370],
  ["M9", 103.960, 372.370],
  ["M9", 103.960, 380.370],
  ["M9", 103.960, 388.370],
  ["M9", 116.760, 472.370],
  ["M9", 116.760, 480.370],
  ["M9", 116.760, 488.370],
  ["M9", 110.360, 472.370],
  ["M9", 110.360, 480.370],
  ["M9", 110.360, 488.370],
  ["M9", 103.960, 472.370],
  ["M9", 103.960, 480.370],
  ["M9", 103.960, 488.370],
  ["M9", 116.760, 572.370],
  ["M9", 116.760, 580.370],
  ["M9", 116.760, 588.370],
  ["M9", 110.360, 572.370],
  ["M9", 110.360, 580.370],
  ["M9", 110.360, 588.370],
  ["M9", 103.960, 572.370],
  ["M9", 103.960, 580.370],
  ["M9", 103.960, 588.370],
  ["M9", 167.960, 22.370],
  ["M9", 167.960, 30.370],
  ["M9", 167.960, 38.370],
  ["M9", 161.560, 22.370],
  ["M9", 161.560, 30.370],
  ["M9", 161.560, 38.370],
  ["M9", 155.160, 22.370],
  ["M9", 155.160, 30.370],
  ["M9", 155.160, 38.370],
  ["M9", 167.960, 122.370],
  ["M9", 167.960, 130.370],
  ["M9", 167.960, 138.370],
  ["M9", 161.560, 122.370],
  ["M9", 161.560, 130.370],
  ["M9", 161.560, 138.370],
  ["M9", 155.160, 122.370],
  ["M9", 155.160, 130.370],
  ["M9", 155.160, 138.370],
  ["M9", 167.960, 222.370],
  ["M9", 167.960, 230.370],
  ["M9", 167.960, 238.370],
  ["M9", 161.560, 222.370],
  ["M9", 161.560, 230.370],
  ["M9", 161.560, 238.370],
  ["M9", 155.160, 222.370],
  ["M9", 155.160, 230.370],
  ["M9", 155.160, 238.370],
  ["M9", 167.960, 322.370],
  ["M9", 167.960, 330.370],
  ["M9", 167.960, 338.370],
  ["M9", 161.560, 322.370],
  ["M9", 161.560, 330.370],
  ["M9", 161.560, 338.370],
  ["M9", 155.160, 322.370],
  ["M9", 155.160, 330.370],
  ["M9", 155.160, 338.370],
  ["M9", 167.960, 422.370],
  ["M9", 167.960, 430.370],
  ["M9", 167.960, 438.370],
  ["M9", 161.560, 422.370],
  ["M9", 161.560, 430.370],
  ["M9", 161.560, 438.370],
  ["M9", 155.160, 422.370],
  ["M9", 155.160, 430.370],
  ["M9", 155.160, 438.370],
  ["M9", 167.960, 522.370],
  ["M9", 167.960, 530.370],
  ["M9", 167.960, 538.370],
  ["M9", 161.560, 522.370],
  ["M9", 161.560, 530.370],
  ["M9", 161.560, 538.370],
  ["M9", 155.160, 522.370],
  ["M9", 155.160, 530.370],
  ["M9", 155.160, 538.370],
  ["M9", 219.160, 72.370],
  ["M9", 219.160, 80.370],
  ["M9", 219.160, 88.370],
  ["M9", 212.760, 72.370],
  ["M9", 212.760, 80.370],
  ["M9", 212.760, 88.370],
  ["M9", 206.360, 72.370],
  ["M9", 206.360, 80.370],
  ["M9", 206.360, 88.370],
  ["M9", 219.160, 172.370],
  ["M9", 219.160, 180.370],
  ["M9", 219.160, 188.370],
  ["M9", 212.760, 172.370],
  ["M9", 212.760, 180.370],
  ["M9", 212.760, 188.370],
  ["M9", 206.360, 172.370],
  ["M9", 206.360, 180.370],
  ["M9", 206.360, 188.370],
  ["M9", 219.160, 272.370],
  ["M9", 219.160, 280.370],
  ["M9", 219.160, 288.370],
  ["M9", 212.760, 272.370],
  ["M9", 212.760, 280.370],
  ["M9", 212.760, 288.370],
  ["M9", 206.360, 272.370],
  ["M9", 206.360, 280.370],
  ["M9", 206.360, 288.370],
  ["M9", 219.160, 372.370],
  ["M9", 219.160, 380.370],
  ["M9", 219.160, 388.370],
  ["M9", 212.760, 372.370],
  ["M9", 212.760, 380.370],
  ["M9", 212.760, 388.370],
  ["M9", 206.360, 372.370],
  ["M9", 206.360, 380.370],
  ["M9", 206.360, 388.370],
  ["M9", 219.160, 472.370],
  ["M9", 219.160, 480.370],
  ["M9", 219.160, 488.370],
  ["M9", 212.760, 472.370],
  ["M9", 212.760, 480.370],
  ["M9", 212.760, 488.370],
  ["M9", 206.360, 472.370],
  ["M9", 206.360, 480.370],
  ["M9", 206.360, 488.370],
  ["M9", 219.160, 572.370],
  ["M9", 219.160, 580.370],
  ["M9", 219.160, 588.370],
  ["M9", 212.760, 572.370],
  ["M9", 212.760, 580.370],
  ["M9", 212.760, 588.370],
  ["M9", 206.360, 572.370],
  ["M9", 206.360, 580.370],
  ["M9", 206.360, 588.370],
  ["M9", 270.360, 22.370],
  ["M9", 270.360, 30.370],
  ["M9", 270.360, 38.370],
  ["M9", 263.960, 22.370],
  ["M9", 263.960, 30.370],
  ["M9", 263.960, 38.370],
  ["M9", 257.560, 22.370],
  ["M9", 257.560, 30.370],
  ["M9", 257.560, 38.370],
  ["M9", 270.360, 122.370],
  ["M9", 270.360, 130.370],
  ["M9", 270.360, 138.370],
  ["M9", 263.960, 122.370],
  ["M9", 263.960, 130.370],
  ["M9", 263.960, 138.370],
  ["M9", 257.560, 122.370],
  ["M9", 257.560, 130.370],
  ["M9", 257.560, 138.370],
  ["M9", 270.360, 222.370],
  ["M9", 270.360, 230.370],
  ["M9", 270.360, 238.370],
  ["M9", 263.960, 222.370],
  ["M9", 263.960, 230.370],
  ["M9", 263.960, 238.370],
  ["M9", 257.560, 222.370],
  ["M9", 257.560, 230.370],
  ["M9", 257.560, 238.370],
  ["M9", 270.360, 322.370],
  ["M9", 270.360, 330.370],
  ["M9", 270.360, 338.370],
  ["M9", 263.960, 322.370],
  ["M9", 263.960, 330.370],
  ["M9", 263.960, 338.370],
  ["M9", 257.560, 322.370],
  ["M9", 257.560, 330.370],
  ["M9", 257.560, 338.370],
  ["M9", 270.360, 422.370],
  ["M9", 270.360, 430.370],
  ["M9", 270.360, 438.370],
  ["M9", 263.960, 422.370],
  ["M9", 263.960, 430.370],
  ["M9", 263.960, 438.370],
  ["M9", 257.560, 422.370],
  ["M9", 257.560, 430.370],
  ["M9", 257.560, 438.370],
  ["M9", 270.360, 522.370],
  ["M9", 270.360, 530.370],
  ["M9", 270.360, 538.370],
  ["M9", 263.960, 522.370],
  ["M9", 263.960, 530.370],
  ["M9", 263.960, 538.370],
  ["M9", 257.560, 522.370],
  ["M9", 257.560, 530.370],
  ["M9", 257.560, 538.370],
  ["M9", 321.560, 72.370],
  ["M9", 321.560, 80.370],
  ["M9", 321.560, 88.370],
  ["M9", 315.160, 72.370],
  ["M9", 315.160, 80.370],
  ["M9", 315.160, 88.370],
  ["M9", 308.760, 72.370],
  ["M9", 308.760, 80.370],
  ["M9", 308.760, 88.370],
  ["M9", 302.360, 72.370],
  ["M9", 302.360, 80.370],
  ["M9", 302.360, 88.370],
  ["M9", 321.560, 172.370],
  ["M9", 321.560, 180.370],
  ["M9", 321.560, 188.370],
  ["M9", 315.160, 172.370],
  ["M9", 315.160, 180.370],
  ["M9", 315.160, 188.370],
  ["M9", 308.760, 172.370],
  ["M9", 308.760, 180.370],
  ["M9", 308.760, 188.370],
  ["M9", 302.360, 172.370],
  ["M9", 302.360, 180.370],
  ["M9", 302.360, 188.370],
  ["M9", 321.560, 272.370],
  ["M9", 321.560, 280.370],
  ["M9", 321.560, 288.370],
  ["M9", 315.160, 272.370],
  ["M9", 315.160, 280.370],
  ["M9", 315.160, 288.370],
  ["M9", 308.760, 272.370],
  ["M9", 308.760, 280.370],
  ["M9", 308.760, 288.370],
  ["M9", 302.360, 272.370],
  ["M9", 302.360, 280.370],
  ["M9", 302.360, 288.370],
  ["M9", 321.560, 372.370],
  ["M9", 321.560, 380.370],
  ["M9", 321.560, 388.370],
  ["M9", 315.160, 372.370],
  ["M9", 315.160, 380.370],
  ["M9", 315.160, 388.370],
  ["M9", 308.760, 372.370],
  ["M9", 308.760, 380.370],
  ["M9", 308.760, 388.370],
  ["M9", 302.360, 372.370],
  ["M9", 302.360, 380.370],
  ["M9", 302.360, 388.370],
  ["M9", 321.560, 472.370],
  ["M9", 321.560, 480.370],
  ["M9", 321.560, 488.370],
  ["M9", 315.160, 472.370],
  ["M9", 315.160, 480.370],
  ["M9", 315.160, 488.370],
  ["M9", 308.760, 472.370],
  ["M9", 308.760, 480.370],
  ["M9", 308.760, 488.370],
  ["M9", 302.360, 472.370],
  ["M9", 302.360, 480.370],
  ["M9", 302.360, 488.370],
  ["M9", 321.560, 572.370],
  ["M9", 321.560, 580.370],
  ["M9", 321.560, 588.370],
  ["M9", 315.160, 572.370],
  ["M9", 315.160, 580.370],
  ["M9", 315.160, 588.370],
  ["M9", 308.760, 572.370],
  ["M9", 308.760, 580.370],
  ["M9", 308.760, 588.370],
  ["M9", 302.360, 572.370],
  ["M9", 302.360, 580.370],
  ["M9", 302.360, 588.370]
]
