# Feed points of the drop analysis, three along each M9 strap of a bump's own net under its pad.
# Copied from build/malinau_pcl_4k/final/power_sources.toml, which flow/top_final.tcl writes.
[power]
sources.VDD = [
  ["M9", 17.560, 5.470],
  ["M9", 17.560, 13.470],
  ["M9", 17.560, 21.470],
  ["M9", 11.160, 5.470],
  ["M9", 11.160, 13.470],
  ["M9", 11.160, 21.470],
  ["M9", 4.760, 5.470],
  ["M9", 4.760, 13.470],
  ["M9", 4.760, 21.470],
  ["M9", 17.560, 105.470],
  ["M9", 17.560, 113.470],
  ["M9", 17.560, 121.470],
  ["M9", 11.160, 105.470],
  ["M9", 11.160, 113.470],
  ["M9", 11.160, 121.470],
  ["M9", 4.760, 105.470],
  ["M9", 4.760, 113.470],
  ["M9", 4.760, 121.470],
  ["M9", 17.560, 205.470],
  ["M9", 17.560, 213.470],
  ["M9", 17.560, 221.470],
  ["M9", 11.160, 205.470],
  ["M9", 11.160, 213.470],
  ["M9", 11.160, 221.470],
  ["M9", 4.760, 205.470],
  ["M9", 4.760, 213.470],
  ["M9", 4.760, 221.470],
  ["M9", 17.560, 305.470],
  ["M9", 17.560, 313.470],
  ["M9", 17.560, 321.470],
  ["M9", 11.160, 305.470],
  ["M9", 11.160, 313.470],
  ["M9", 11.160, 321.470],
  ["M9", 4.760, 305.470],
  ["M9", 4.760, 313.470],
  ["M9", 4.760, 321.470],
  ["M9", 17.560, 405.470],
  ["M9", 17.560, 413.470],
  ["M9", 17.560, 421.470],
  ["M9", 11.160, 405.470],
  ["M9", 11.160, 413.470],
  ["M9", 11.160, 421.470],
  ["M9", 4.760, 405.470],
  ["M9", 4.760, 413.470],
  ["M9", 4.760, 421.470],
  ["M9", 17.560, 505.470],
  ["M9", 17.560, 513.470],
  ["M9", 17.560, 521.470],
  ["M9", 11.160, 505.470],
  ["M9", 11.160, 513.470],
  ["M9", 11.160, 521.470],
  ["M9", 4.760, 505.470],
  ["M9", 4.760, 513.470],
  ["M9", 4.760, 521.470],
  ["M9", 17.560, 605.470],
  ["M9", 17.560, 613.470],
  ["M9", 17.560, 621.470],
  ["M9", 11.160, 605.470],
  ["M9", 11.160, 613.470],
  ["M9", 11.160, 621.470],
  ["M9", 4.760, 605.470],
  ["M9", 4.760, 613.470],
  ["M9", 4.760, 621.470],
  ["M9", 68.760, 55.470],
  ["M9", 68.760, 63.470],
  ["M9", 68.760, 71.470],
  ["M9", 62.360, 55.470],
  ["M9", 62.360, 63.470],
  ["M9", 62.360, 71.470],
  ["M9", 55.960, 55.470],
  ["M9", 55.960, 63.470],
  ["M9", 55.960, 71.470],
  ["M9", 68.760, 155.470],
  ["M9", 68.760, 163.470],
  ["M9", 68.760, 171.470],
  ["M9", 62.360, 155.470],
  ["M9", 62.360, 163.470],
  ["M9", 62.360, 171.470],
  ["M9", 55.960, 155.470],
  ["M9", 55.960, 163.470],
  ["M9", 55.960, 171.470],
  ["M9", 68.760, 255.470],
  ["M9", 68.760, 263.470],
  ["M9", 68.760, 271.470],
  ["M9", 62.360, 255.470],
  ["M9", 62.360, 263.470],
  ["M9", 62.360, 271.470],
  ["M9", 55.960, 255.470],
  ["M9", 55.960, 263.470],
  ["M9", 55.960, 271.470],
  ["M9", 68.760, 355.470],
  ["M9", 68.760, 363.470],
  ["M9", 68.760, 371.470],
  ["M9", 62.360, 355.470],
  ["M9", 62.360, 363.470],
  ["M9", 62.360, 371.470],
  ["M9", 55.960, 355.470],
  ["M9", 55.960, 363.470],
  ["M9", 55.960, 371.470],
  ["M9", 68.760, 455.470],
  ["M9", 68.760, 463.470],
  ["M9", 68.760, 471.470],
  ["M9", 62.360, 455.470],
  ["M9", 62.360, 463.470],
  ["M9", 62.360, 471.470],
  ["M9", 55.960, 455.470],
  ["M9", 55.960, 463.470],
  ["M9", 55.960, 471.470],
  ["M9", 68.760, 555.470],
  ["M9", 68.760, 563.470],
  ["M9", 68.760, 571.470],
  ["M9", 62.360, 555.470],
  ["M9", 62.360, 563.470],
  ["M9", 62.360, 571.470],
  ["M9", 55.960, 555.470],
  ["M9", 55.960, 563.470],
  ["M9", 55.960, 571.470],
  ["M9", 119.960, 5.470],
  ["M9", 119.960, 13.470],
  ["M9", 119.960, 21.470],
  ["M9", 113.560, 5.470],
  ["M9", 113.560, 13.470],
  ["M9", 113.560, 21.470],
  ["M9", 107.160, 5.470],
  ["M9", 107.160, 13.470],
  ["M9", 107.160, 21.470],
  ["M9", 119.960, 105.470],
  ["M9", 119.960, 113.470],
  ["M9", 119.960, 121.470],
  ["M9", 113.560, 105.470],
  ["M9", 113.560, 113.470],
  ["M9", 113.560, 121.470],
  ["M9", 107.160, 105.470],
  ["M9", 107.160, 113.470],
  ["M9", 107.160, 121.470],
  ["M9", 119.960, 205.470],
  ["M9", 119.960, 213.470],
  ["M9", 119.960, 221.470],
  ["M9", 113.560, 205.470],
  ["M9", 113.560, 213.470],
  ["M9", 113.560, 221.470],
  ["M9", 107.160, 205.470],
  ["M9", 107.160, 213.470],
  ["M9", 107.160, 221.470],
  ["M9", 119.960, 305.470],
  ["M9", 119.960, 313.470],
  ["M9", 119.960, 321.470],
  ["M9", 113.560, 305.470],
  ["M9", 113.560, 313.470],
  ["M9", 113.560, 321.470],
  ["M9", 107.160, 305.470],
  ["M9", 107.160, 313.470],
  ["M9", 107.160, 321.470],
  ["M9", 119.960, 405.470],
  ["M9", 119.960, 413.470],
  ["M9", 119.960, 421.470],
  ["M9", 113.560, 405.470],
  ["M9", 113.560, 413.470],
  ["M9", 113.560, 421.470],
  ["M9", 107.160, 405.470],
  ["M9", 107.160, 413.470],
  ["M9", 107.160, 421.470],
  ["M9", 119.960, 505.470],
  ["M9", 119.960, 513.470],
  ["M9", 119.960, 521.470],
  ["M9", 113.560, 505.470],
  ["M9", 113.560, 513.470],
  ["M9", 113.560, 521.470],
  ["M9", 107.160, 505.470],
  ["M9", 107.160, 513.470],
  ["M9", 107.160, 521.470],
  ["M9", 119.960, 605.470],
  ["M9", 119.960, 613.470],
  ["M9", 119.960, 621.470],
  ["M9", 113.560, 605.470],
  ["M9", 113.560, 613.470],
  ["M9", 113.560, 621.470],
  ["M9", 107.160, 605.470],
  ["M9", 107.160, 613.470],
  ["M9", 107.160, 621.470],
  ["M9", 171.160, 55.470],
  ["M9", 171.160, 63.470],
  ["M9", 171.160, 71.470],
  ["M9", 164.760, 55.470],
  ["M9", 164.760, 63.470],
  ["M9", 164.760, 71.470],
  ["M9", 158.360, 55.470],
  ["M9", 158.360, 63.470],
  ["M9", 158.360, 71.470],
  ["M9", 171.160, 155.470],
  ["M9", 171.160, 163.470],
  ["M9", 171.160, 171.470],
  ["M9", 164.760, 155.470],
  ["M9", 164.760, 163.470],
  ["M9", 164.760, 171.470],
  ["M9", 158.360, 155.470],
  ["M9", 158.360, 163.470],
  ["M9", 158.360, 171.470],
  ["M9", 171.160, 255.470],
  ["M9", 171.160, 263.470],
  ["M9", 171.160, 271.470],
  ["M9", 164.760, 255.470],
  ["M9", 164.760, 263.470],
  ["M9", 164.760, 271.470],
  ["M9", 158.360, 255.470],
  ["M9", 158.360, 263.470],
  ["M9", 158.360, 271.470],
  ["M9", 171.160, 355.470],
  ["M9", 171.160, 363.470],
  ["M9", 171.160, 371.470],
  ["M9", 164.760, 355.470],
  ["M9", 164.760, 363.470],
  ["M9", 164.760, 371.470],
  ["M9", 158.360, 355.470],
  ["M9", 158.360, 363.470],
  ["M9", 158.360, 371.470],
  ["M9", 171.160, 455.470],
  ["M9", 171.160, 463.470],
  ["M9", 171.160, 471.470],
  ["M9", 164.760, 455.470],
  ["M9", 164.760, 463.470],
  ["M9", 164.760, 471.470],
  ["M9", 158.360, 455.470],
  ["M9", 158.360, 463.470],
  ["M9", 158.360, 471.470],
  ["M9", 171.160, 555.470],
  ["M9", 171.160, 563.470],
  ["M9", 171.160, 571.470],
  ["M9", 164.760, 555.470],
  ["M9", 164.760, 563.470],
  ["M9", 164.760, 571.470],
  ["M9", 158.360, 555.470],
  ["M9", 158.360, 563.470],
  ["M9", 158.360, 571.470],
  ["M9", 215.960, 5.470],
  ["M9", 215.960, 13.470],
  ["M9", 215.960, 21.470],
  ["M9", 209.560, 5.470],
  ["M9", 209.560, 13.470],
  ["M9", 209.560, 21.470],
  ["M9", 203.160, 5.470],
  ["M9", 203.160, 13.470],
  ["M9", 203.160, 21.470],
  ["M9", 215.960, 105.470],
  ["M9", 215.960, 113.470],
  ["M9", 215.960, 121.470],
  ["M9", 209.560, 105.470],
  ["M9", 209.560, 113.470],
  ["M9", 209.560, 121.470],
  ["M9", 203.160, 105.470],
  ["M9", 203.160, 113.470],
  ["M9", 203.160, 121.470],
  ["M9", 215.960, 205.470],
  ["M9", 215.960, 213.470],
  ["M9", 215.960, 221.470],
  ["M9", 209.560, 205.470],
  ["M9", 209.560, 213.470],
  ["M9", 209.560, 221.470],
  ["M9", 203.160, 205.470],
  ["M9", 203.160, 213.470],
  ["M9", 203.160, 221.470],
  ["M9", 215.960, 305.470],
  ["M9", 215.960, 313.470],
  ["M9", 215.960, 321.470],
  ["M9", 209.560, 305.470],
  ["M9", 209.560, 313.470],
  ["M9", 209.560, 321.470],
  ["M9", 203.160, 305.470],
  ["M9", 203.160, 313.470],
  ["M9", 203.160, 321.470],
  ["M9", 215.960, 405.470],
  ["M9", 215.960, 413.470],
  ["M9", 215.960, 421.470],
  ["M9", 209.560, 405.470],
  ["M9", 209.560, 413.470],
  ["M9", 209.560, 421.470],
  ["M9", 203.160, 405.470],
  ["M9", 203.160, 413.470],
  ["M9", 203.160, 421.470],
  ["M9", 215.960, 505.470],
  ["M9", 215.960, 513.470],
  ["M9", 215.960, 521.470],
  ["M9", 209.560, 505.470],
  ["M9", 209.560, 513.470],
  ["M9", 209.560, 521.470],
  ["M9", 203.160, 505.470],
  ["M9", 203.160, 513.470],
  ["M9", 203.160, 521.470],
  ["M9", 215.960, 605.470],
  ["M9", 215.960, 613.470],
  ["M9", 215.960, 621.470],
  ["M9", 209.560, 605.470],
  ["M9", 209.560, 613.470],
  ["M9", 209.560, 621.470],
  ["M9", 203.160, 605.470],
  ["M9", 203.160, 613.470],
  ["M9", 203.160, 621.470],
  ["M9", 267.160, 55.470],
  ["M9", 267.160, 63.470],
  ["M9", 267.160, 71.470],
  ["M9", 260.760, 55.470],
  ["M9", 260.760, 63.470],
  ["M9", 260.760, 71.470],
  ["M9", 254.360, 55.470],
  ["M9", 254.360, 63.470],
  ["M9", 254.360, 71.470],
  ["M9", 267.160, 155.470],
  ["M9", 267.160, 163.470],
  ["M9", 267.160, 171.470],
  ["M9", 260.760, 155.470],
  ["M9", 260.760, 163.470],
  ["M9", 260.760, 171.470],
  ["M9", 254.360, 155.470],
  ["M9", 254.360, 163.470],
  ["M9", 254.360, 171.470],
  ["M9", 267.160, 255.470],
  ["M9", 267.160, 263.470],
  ["M9", 267.160, 271.470],
  ["M9", 260.760, 255.470],
  ["M9", 260.760, 263.470],
  ["M9", 260.760, 271.470],
  ["M9", 254.360, 255.470],
  ["M9", 254.360, 263.470],
  ["M9", 254.360, 271.470],
  ["M9", 267.160, 355.470],
  ["M9", 267.160, 363.470],
  ["M9", 267.160, 371.470],
  ["M9", 260.760, 355.470],
  ["M9", 260.760, 363.470],
  ["M9", 260.760, 371.470],
  ["M9", 254.360, 355.470],
  ["M9", 254.360, 363.470],
  ["M9", 254.360, 371.470],
  ["M9", 267.160, 455.470],
  ["M9", 267.160, 463.470],
  ["M9", 267.160, 471.470],
  ["M9", 260.760, 455.470],
  ["M9", 260.760, 463.470],
  ["M9", 260.760, 471.470],
  ["M9", 254.360, 455.470],
  ["M9", 254.360, 463.470],
  ["M9", 254.360, 471.470],
  ["M9", 267.160, 555.470],
  ["M9", 267.160, 563.470],
  ["M9", 267.160, 571.470],
  ["M9", 260.760, 555.470],
  ["M9", 260.760, 563.470],
  ["M9", 260.760, 571.470],
  ["M9", 254.360, 555.470],
  ["M9", 254.360, 563.470],
  ["M9", 254.360, 571.470],
  ["M9", 318.360, 5.470],
  ["M9", 318.360, 13.470],
  ["M9", 318.360, 21.470],
  ["M9", 311.960, 5.470],
  ["M9", 311.960, 13.470],
  ["M9", 311.960, 21.470],
  ["M9", 305.560, 5.470],
  ["M9", 305.560, 13.470],
  ["M9", 305.560, 21.470],
  ["M9", 318.360, 105.470],
  ["M9", 318.360, 113.470],
  ["M9", 318.360, 121.470],
  ["M9", 311.960, 105.470],
  ["M9", 311.960, 113.470],
  ["M9", 311.960, 121.470],
  ["M9", 305.560, 105.470],
  ["M9", 305.560, 113.470],
  ["M9", 305.560, 121.470],
  ["M9", 318.360, 205.470],
  ["M9", 318.360, 213.470],
  ["M9", 318.360, 221.470],
  ["M9", 311.960, 205.470],
  ["M9", 311.960, 213.470],
  ["M9", 311.960, 221.470],
  ["M9", 305.560, 205.470],
  ["M9", 305.560, 213.470],
  ["M9", 305.560, 221.470],
  ["M9", 318.360, 305.470],
  ["M9", 318.360, 313.470],
  ["M9", 318.360, 321.470],
  ["M9", 311.960, 305.470],
  ["M9", 311.960, 313.470],
  ["M9", 311.960, 321.470],
  ["M9", 305.560, 305.470],
  ["M9", 305.560, 313.470],
  ["M9", 305.560, 321.470],
  ["M9", 318.360, 405.470],
  ["M9", 318.360, 413.470],
  ["M9", 318.360, 421.470],
  ["M9", 311.960, 405.470],
  ["M9", 311.960, 413.470],
  ["M9", 311.960, 421.470],
  ["M9", 305.560, 405.470],
  ["M9", 305.560, 413.470],
  ["M9", 305.560, 421.470],
  ["M9", 318.360, 505.470],
  ["M9", 318.360, 513.470],
  ["M9", 318.360, 521.470],
  ["M9", 311.960, 505.470],
  ["M9", 311.960, 513.470],
  ["M9", 311.960, 521.470],
  ["M9", 305.560, 505.470],
  ["M9", 305.560, 513.470],
  ["M9", 305.560, 521.470],
  ["M9", 318.360, 605.470],
  ["M9", 318.360, 613.470],
  ["M9", 318.360, 621.470],
  ["M9", 311.960, 605.470],
  ["M9", 311.960, 613.470],
  ["M9", 311.960, 621.470],
  ["M9", 305.560, 605.470],
  ["M9", 305.560, 613.470],
  ["M9", 305.560, 621.470]
]
sources.VSS = [
  ["M9", 20.760, 55.470],
  ["M9", 20.760, 63.470],
  ["M9", 20.760, 71.470],
  ["M9", 14.360, 55.470],
  ["M9", 14.360, 63.470],
  ["M9", 14.360, 71.470],
  ["M9", 7.960, 55.470],
  ["M9", 7.960, 63.470],
  ["M9", 7.960, 71.470],
  ["M9", 20.760, 155.470],
  ["M9", 20.760, 163.470],
  ["M9", 20.760, 171.470],
  ["M9", 14.360, 155.470],
  ["M9", 14.360, 163.470],
  ["M9", 14.360, 171.470],
  ["M9", 7.960, 155.470],
  ["M9", 7.960, 163.470],
  ["M9", 7.960, 171.470],
  ["M9", 20.760, 255.470],
  ["M9", 20.760, 263.470],
  ["M9", 20.760, 271.470],
  ["M9", 14.360, 255.470],
  ["M9", 14.360, 263.470],
  ["M9", 14.360, 271.470],
  ["M9", 7.960, 255.470],
  ["M9", 7.960, 263.470],
  ["M9", 7.960, 271.470],
  ["M9", 20.760, 355.470],
  ["M9", 20.760, 363.470],
  ["M9", 20.760, 371.470],
  ["M9", 14.360, 355.470],
  ["M9", 14.360, 363.470],
  ["M9", 14.360, 371.470],
  ["M9", 7.960, 355.470],
  ["M9", 7.960, 363.470],
  ["M9", 7.960, 371.470],
  ["M9", 20.760, 455.470],
  ["M9", 20.760, 463.470],
  ["M9", 20.760, 471.470],
  ["M9", 14.360, 455.470],
  ["M9", 14.360, 463.470],
  ["M9", 14.360, 471.470],
  ["M9", 7.960, 455.470],
  ["M9", 7.960, 463.470],
  ["M9", 7.960, 471.470],
  ["M9", 20.760, 555.470],
  ["M9", 20.760, 563.470],
  ["M9", 20.760, 571.470],
  ["M9", 14.360, 555.470],
  ["M9", 14.360, 563.470],
  ["M9", 14.360, 571.470],
  ["M9", 7.960, 555.470],
  ["M9", 7.960, 563.470],
  ["M9", 7.960, 571.470],
  ["M9", 71.960, 5.470],
  ["M9", 71.960, 13.470],
  ["M9", 71.960, 21.470],
  ["M9", 65.560, 5.470],
  ["M9", 65.560, 13.470],
  ["M9", 65.560, 21.470],
  ["M9", 59.160, 5.470],
  ["M9", 59.160, 13.470],
  ["M9", 59.160, 21.470],
  ["M9", 52.760, 5.470],
  ["M9", 52.760, 13.470],
  ["M9", 52.760, 21.470],
  ["M9", 71.960, 105.470],
  ["M9", 71.960, 113.470],
  ["M9", 71.960, 121.470],
  ["M9", 65.560, 105.470],
  ["M9", 65.560, 113.470],
  ["M9", 65.560, 121.470],
  ["M9", 59.160, 105.470],
  ["M9", 59.160, 113.470],
  ["M9", 59.160, 121.470],
  ["M9", 52.760, 105.470],
  ["M9", 52.760, 113.470],
  ["M9", 52.760, 121.470],
  ["M9", 71.960, 205.470],
  ["M9", 71.960, 213.470],
  ["M9", 71.960, 221.470],
  ["M9", 65.560, 205.470],
  ["M9", 65.560, 213.470],
  ["M9", 65.560, 221.470],
  ["M9", 59.160, 205.470],
  ["M9", 59.160, 213.470],
  ["M9", 59.160, 221.470],
  ["M9", 52.760, 205.470],
  ["M9", 52.760, 213.470],
  ["M9", 52.760, 221.470],
  ["M9", 71.960, 305.470],
  ["M9", 71.960, 313.470],
  ["M9", 71.960, 321.470],
  ["M9", 65.560, 305.470],
  ["M9", 65.560, 313.470],
  ["M9", 65.560, 321.470],
  ["M9", 59.160, 305.470],
  ["M9", 59.160, 313.470],
  ["M9", 59.160, 321.470],
  ["M9", 52.760, 305.470],
  ["M9", 52.760, 313.470],
  ["M9", 52.760, 321.470],
  ["M9", 71.960, 405.470],
  ["M9", 71.960, 413.470],
  ["M9", 71.960, 421.470],
  ["M9", 65.560, 405.470],
  ["M9", 65.560, 413.470],
  ["M9", 65.560, 421.470],
  ["M9", 59.160, 405.470],
  ["M9", 59.160, 413.470],
  ["M9", 59.160, 421.470],
  ["M9", 52.760, 405.470],
  ["M9", 52.760, 413.470],
  ["M9", 52.760, 421.470],
  ["M9", 71.960, 505.470],
  ["M9", 71.960, 513.470],
  ["M9", 71.960, 521.470],
  ["M9", 65.560, 505.470],
  ["M9", 65.560, 513.470],
  ["M9", 65.560, 521.470],
  ["M9", 59.160, 505.470],
  ["M9", 59.160, 513.470],
  ["M9", 59.160, 521.470],
  ["M9", 52.760, 505.470],
  ["M9", 52.760, 513.470],
  ["M9", 52.760, 521.470],
  ["M9", 71.960, 605.470],
  ["M9", 71.960, 613.470],
  ["M9", 71.960, 621.470],
  ["M9", 65.560, 605.470],
  ["M9", 65.560, 613.470],
  ["M9", 65.560, 621.470],
  ["M9", 59.160, 605.470],
  ["M9", 59.160, 613.470],
  ["M9", 59.160, 621.470],
  ["M9", 52.760, 605.470],
  ["M9", 52.760, 613.470],
  ["M9", 52.760, 621.470],
  ["M9", 116.760, 55.470],
  ["M9", 116.760, 63.470],
  ["M9", 116.760, 71.470],
  ["M9", 110.360, 55.470],
  ["M9", 110.360, 63.470],
  ["M9", 110.360, 71.470],
  ["M9", 103.960, 55.470],
  ["M9", 103.960, 63.470],
  ["M9", 103.960, 71.470],
  ["M9", 116.760, 155.470],
  ["M9", 116.760, 163.470],
  ["M9", 116.760, 171.470],
  ["M9", 110.360, 155.470],
  ["M9", 110.360, 163.470],
  ["M9", 110.360, 171.470],
  ["M9", 103.960, 155.470],
  ["M9", 103.960, 163.470],
  ["M9", 103.960, 171.470],
  ["M9", 116.760, 255.470],
  ["M9", 116.760, 263.470],
  ["M9", 116.760, 271.470],
  ["M9", 110.360, 255.470],
  ["M9", 110.360, 263.470],
  ["M9", 110.360, 271.470],
  ["M9", 103.960, 255.470],
  ["M9", 103.960, 263.470],
  ["M9", 103.960, 271.470],
  ["M9", 116.760, 355.470],
  ["M9", 116.760, 363.470],
  ["M9", 116.760, 371.470],
  ["M9", 110.360, 355.470],
  ["M9", 110.360, 363.470],
  ["M9", 110.360, 371.470],
  ["M9", 103.960, 355.470],
  ["M9", 103.960, 363.470],
  ["M9", 103.960, 371.470],
  ["M9", 116.760, 455.470],
  ["M9", 116.760, 463.470],
  ["M9", 116.760, 471.470],
  ["M9", 110.360, 455.470],
  ["M9", 110.360, 463.470],
  ["M9", 110.360, 471.470],
  ["M9", 103.960, 455.470],
  ["M9", 103.960, 463.470],
  ["M9", 103.960, 471.470],
  ["M9", 116.760, 555.470],
  ["M9", 116.760, 563.470],
  ["M9", 116.760, 571.470],
  ["M9", 110.360, 555.470],
  ["M9", 110.360, 563.470],
  ["M9", 110.360, 571.470],
  ["M9", 103.960, 555.470],
  ["M9", 103.960, 563.470],
  ["M9", 103.960, 571.470],
  ["M9", 167.960, 5.470],
  ["M9", 167.960, 13.470],
  ["M9", 167.960, 21.470],
  ["M9", 161.560, 5.470],
  ["M9", 161.560, 13.470],
  ["M9", 161.560, 21.470],
  ["M9", 155.160, 5.470],
  ["M9", 155.160, 13.470],
  ["M9", 155.160, 21.470],
  ["M9", 167.960, 105.470],
  ["M9", 167.960, 113.470],
  ["M9", 167.960, 121.470],
  ["M9", 161.560, 105.470],
  ["M9", 161.560, 113.470],
  ["M9", 161.560, 121.470],
  ["M9", 155.160, 105.470],
  ["M9", 155.160, 113.470],
  ["M9", 155.160, 121.470],
  ["M9", 167.960, 205.470],
  ["M9", 167.960, 213.470],
  ["M9", 167.960, 221.470],
  ["M9", 161.560, 205.470],
  ["M9", 161.560, 213.470],
  ["M9", 161.560, 221.470],
  ["M9", 155.160, 205.470],
  ["M9", 155.160, 213.470],
  ["M9", 155.160, 221.470],
  ["M9", 167.960, 305.470],
  ["M9", 167.960, 313.470],
  ["M9", 167.960, 321.470],
  ["M9", 161.560, 305.470],
  ["M9", 161.560, 313.470],
  ["M9", 161.560, 321.470],
  ["M9", 155.160, 305.470],
  ["M9", 155.160, 313.470],
  ["M9", 155.160, 321.470],
  ["M9", 167.960, 405.470],
  ["M9", 167.960, 413.470],
  ["M9", 167.960, 421.470],
  ["M9", 161.560, 405.470],
  ["M9", 161.560, 413.470],
  ["M9", 161.560, 421.470],
  ["M9", 155.160, 405.470],
  ["M9", 155.160, 413.470],
  ["M9", 155.160, 421.470],
  ["M9", 167.960, 505.470],
  ["M9", 167.960, 513.470],
  ["M9", 167.960, 521.470],
  ["M9", 161.560, 505.470],
  ["M9", 161.560, 513.470],
  ["M9", 161.560, 521.470],
  ["M9", 155.160, 505.470],
  ["M9", 155.160, 513.470],
  ["M9", 155.160, 521.470],
  ["M9", 167.960, 605.470],
  ["M9", 167.960, 613.470],
  ["M9", 167.960, 621.470],
  ["M9", 161.560, 605.470],
  ["M9", 161.560, 613.470],
  ["M9", 161.560, 621.470],
  ["M9", 155.160, 605.470],
  ["M9", 155.160, 613.470],
  ["M9", 155.160, 621.470],
  ["M9", 219.160, 55.470],
  ["M9", 219.160, 63.470],
  ["M9", 219.160, 71.470],
  ["M9", 212.760, 55.470],
  ["M9", 212.760, 63.470],
  ["M9", 212.760, 71.470],
  ["M9", 206.360, 55.470],
  ["M9", 206.360, 63.470],
  ["M9", 206.360, 71.470],
  ["M9", 219.160, 155.470],
  ["M9", 219.160, 163.470],
  ["M9", 219.160, 171.470],
  ["M9", 212.760, 155.470],
  ["M9", 212.760, 163.470],
  ["M9", 212.760, 171.470],
  ["M9", 206.360, 155.470],
  ["M9", 206.360, 163.470],
  ["M9", 206.360, 171.470],
  ["M9", 219.160, 255.470],
  ["M9", 219.160, 263.470],
  ["M9", 219.160, 271.470],
  ["M9", 212.760, 255.470],
  ["M9", 212.760, 263.470],
  ["M9", 212.760, 271.470],
  ["M9", 206.360, 255.470],
  ["M9", 206.360, 263.470],
  ["M9", 206.360, 271.470],
  ["M9", 219.160, 355.470],
  ["M9", 219.160, 363.470],
  ["M9", 219.160, 371.470],
  ["M9", 212.760, 355.470],
  ["M9", 212.760, 363.470],
  ["M9", 212.760, 371.470],
  ["M9", 206.360, 355.470],
  ["M9", 206.360, 363.470],
  ["M9", 206.360, 371.470],
  ["M9", 219.160, 455.470],
  ["M9", 219.160, 463.470],
  ["M9", 219.160, 471.470],
  ["M9", 212.760, 455.470],
  ["M9", 212.760, 463.470],
  ["M9", 212.760, 471.470],
  ["M9", 206.360, 455.470],
  ["M9", 206.360, 463.470],
  ["M9", 206.360, 471.470],
  ["M9", 219.160, 555.470],
  ["M9", 219.160, 563.470],
  ["M9", 219.160, 571.470],
  ["M9", 212.760, 555.470],
  ["M9", 212.760, 563.470],
  ["M9", 212.760, 571.470],
  ["M9", 206.360, 555.470],
  ["M9", 206.360, 563.470],
  ["M9", 206.360, 571.470],
  ["M9", 270.360, 5.470],
  ["M9", 270.360, 13.470],
  ["M9", 270.360, 21.470],
  ["M9", 263.960, 5.470],
  ["M9", 263.960, 13.470],
  ["M9", 263.960, 21.470],
  ["M9", 257.560, 5.470],
  ["M9", 257.560, 13.470],
  ["M9", 257.560, 21.470],
  ["M9", 270.360, 105.470],
  ["M9", 270.360, 113.470],
  ["M9", 270.360, 121.470],
  ["M9", 263.960, 105.470],
  ["M9", 263.960, 113.470],
  ["M9", 263.960, 121.470],
  ["M9", 257.560, 105.470],
  ["M9", 257.560, 113.470],
  ["M9", 257.560, 121.470],
  ["M9", 270.360, 205.470],
  ["M9", 270.360, 213.470],
  ["M9", 270.360, 221.470],
  ["M9", 263.960, 205.470],
  ["M9", 263.960, 213.470],
  ["M9", 263.960, 221.470],
  ["M9", 257.560, 205.470],
  ["M9", 257.560, 213.470],
  ["M9", 257.560, 221.470],
  ["M9", 270.360, 305.470],
  ["M9", 270.360, 313.470],
  ["M9", 270.360, 321.470],
  ["M9", 263.960, 305.470],
  ["M9", 263.960, 313.470],
  ["M9", 263.960, 321.470],
  ["M9", 257.560, 305.470],
  ["M9", 257.560, 313.470],
  ["M9", 257.560, 321.470],
  ["M9", 270.360, 405.470],
  ["M9", 270.360, 413.470],
  ["M9", 270.360, 421.470],
  ["M9", 263.960, 405.470],
  ["M9", 263.960, 413.470],
  ["M9", 263.960, 421.470],
  ["M9", 257.560, 405.470],
  ["M9", 257.560, 413.470],
  ["M9", 257.560, 421.470],
  ["M9", 270.360, 505.470],
  ["M9", 270.360, 513.470],
  ["M9", 270.360, 521.470],
  ["M9", 263.960, 505.470],
  ["M9", 263.960, 513.470],
  ["M9", 263.960, 521.470],
  ["M9", 257.560, 505.470],
  ["M9", 257.560, 513.470],
  ["M9", 257.560, 521.470],
  ["M9", 270.360, 605.470],
  ["M9", 270.360, 613.470],
  ["M9", 270.360, 621.470],
  ["M9", 263.960, 605.470],
  ["M9", 263.960, 613.470],
  ["M9", 263.960, 621.470],
  ["M9", 257.560, 605.470],
  ["M9", 257.560, 613.470],
  ["M9", 257.560, 621.470],
  ["M9", 321.560, 55.470],
  ["M9", 321.560, 63.470],
  ["M9", 321.560, 71.470],
  ["M9", 315.160, 55.470],
  ["M9", 315.160, 63.470],
  ["M9", 315.160, 71.470],
  ["M9", 308.760, 55.470],
  ["M9", 308.760, 63.470],
  ["M9", 308.760, 71.470],
  ["M9", 302.360, 55.470],
  ["M9", 302.360, 63.470],
  ["M9", 302.360, 71.470],
  ["M9", 321.560, 155.470],
  ["M9", 321.560, 163.470],
  ["M9", 321.560, 171.470],
  ["M9", 315.160, 155.470],
  ["M9", 315.160, 163.470],
  ["M9", 315.160, 171.470],
  ["M9", 308.760, 155.470],
  ["M9", 308.760, 163.470],
  ["M9", 308.760, 171.470],
  ["M9", 302.360, 155.470],
  ["M9", 302.360, 163.470],
  ["M9", 302.360, 171.470],
  ["M9", 321.560, 255.470],
  ["M9", 321.560, 263.470],
  ["M9", 321.560, 271.470],
  ["M9", 315.160, 255.470],
  ["M9", 315.160, 263.470],
  ["M9", 315.160, 271.470],
  ["M9", 308.760, 255.470],
  ["M9", 308.760, 263.470],
  ["M9", 308.760, 271.470],
  ["M9", 302.360, 255.470],
  ["M9", 302.360, 263.470],
  ["M9", 302.360, 271.470],
  ["M9", 321.560, 355.470],
  ["M9", 321.560, 363.470],
  ["M9", 321.560, 371.470],
  ["M9", 315.160, 355.470],
  ["M9", 315.160, 363.470],
  ["M9", 315.160, 371.470],
  ["M9", 308.760, 355.470],
  ["M9", 308.760, 363.470],
  ["M9", 308.760, 371.470],
  ["M9", 302.360, 355.470],
  ["M9", 302.360, 363.470],
  ["M9", 302.360, 371.470],
  ["M9", 321.560, 455.470],
  ["M9", 321.560, 463.470],
  ["M9", 321.560, 471.470],
  ["M9", 315.160, 455.470],
  ["M9", 315.160, 463.470],
  ["M9", 315.160, 471.470],
  ["M9", 308.760, 455.470],
  ["M9", 308.760, 463.470],
  ["M9", 308.760, 471.470],
  ["M9", 302.360, 455.470],
  ["M9", 302.360, 463.470],
  ["M9", 302.360, 471.470],
  ["M9", 321.560, 555.470],
  ["M9", 321.560, 563.470],
  ["M9", 321.560, 571.470],
  ["M9", 315.160, 555.470],
  ["M9", 315.160, 563.470],
  ["M9", 315.160, 571.470],
  ["M9", 308.760, 555.470],
  ["M9", 308.760, 563.470],
  ["M9", 308.760, 571.470],
  ["M9", 302.360, 555.470],
  ["M9", 302.360, 563.470],
  ["M9", 302.360, 571.470]
]
