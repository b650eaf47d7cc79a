# Feed points of the drop analysis, three along each M9 strap of a bump's own net under its pad.
# Copied from build/malinau_pcl/final/power_sources.toml, which flow/top_final.tcl writes.
[power]
sources.VDD = [
  ["M9", 15.960, 4.945],
  ["M9", 15.960, 12.945],
  ["M9", 15.960, 20.945],
  ["M9", 9.560, 4.945],
  ["M9", 9.560, 12.945],
  ["M9", 9.560, 20.945],
  ["M9", 3.160, 4.945],
  ["M9", 3.160, 12.945],
  ["M9", 3.160, 20.945],
  ["M9", 15.960, 104.945],
  ["M9", 15.960, 112.945],
  ["M9", 15.960, 120.945],
  ["M9", 9.560, 104.945],
  ["M9", 9.560, 112.945],
  ["M9", 9.560, 120.945],
  ["M9", 3.160, 104.945],
  ["M9", 3.160, 112.945],
  ["M9", 3.160, 120.945],
  ["M9", 15.960, 204.945],
  ["M9", 15.960, 212.945],
  ["M9", 15.960, 220.945],
  ["M9", 9.560, 204.945],
  ["M9", 9.560, 212.945],
  ["M9", 9.560, 220.945],
  ["M9", 3.160, 204.945],
  ["M9", 3.160, 212.945],
  ["M9", 3.160, 220.945],
  ["M9", 15.960, 304.945],
  ["M9", 15.960, 312.945],
  ["M9", 15.960, 320.945],
  ["M9", 9.560, 304.945],
  ["M9", 9.560, 312.945],
  ["M9", 9.560, 320.945],
  ["M9", 3.160, 304.945],
  ["M9", 3.160, 312.945],
  ["M9", 3.160, 320.945],
  ["M9", 67.160, 54.945],
  ["M9", 67.160, 62.945],
  ["M9", 67.160, 70.945],
  ["M9", 60.760, 54.945],
  ["M9", 60.760, 62.945],
  ["M9", 60.760, 70.945],
  ["M9", 54.360, 54.945],
  ["M9", 54.360, 62.945],
  ["M9", 54.360, 70.945],
  ["M9", 67.160, 154.945],
  ["M9", 67.160, 162.945],
  ["M9", 67.160, 170.945],
  ["M9", 60.760, 154.945],
  ["M9", 60.760, 162.945],
  ["M9", 60.760, 170.945],
  ["M9", 54.360, 154.945],
  ["M9", 54.360, 162.945],
  ["M9", 54.360, 170.945],
  ["M9", 67.160, 254.945],
  ["M9", 67.160, 262.945],
  ["M9", 67.160, 270.945],
  ["M9", 60.760, 254.945],
  ["M9", 60.760, 262.945],
  ["M9", 60.760, 270.945],
  ["M9", 54.360, 254.945],
  ["M9", 54.360, 262.945],
  ["M9", 54.360, 270.945],
  ["M9", 118.360, 4.945],
  ["M9", 118.360, 12.945],
  ["M9", 118.360, 20.945],
  ["M9", 111.960, 4.945],
  ["M9", 111.960, 12.945],
  ["M9", 111.960, 20.945],
  ["M9", 105.560, 4.945],
  ["M9", 105.560, 12.945],
  ["M9", 105.560, 20.945],
  ["M9", 118.360, 104.945],
  ["M9", 118.360, 112.945],
  ["M9", 118.360, 120.945],
  ["M9", 111.960, 104.945],
  ["M9", 111.960, 112.945],
  ["M9", 111.960, 120.945],
  ["M9", 105.560, 104.945],
  ["M9", 105.560, 112.945],
  ["M9", 105.560, 120.945],
  ["M9", 118.360, 204.945],
  ["M9", 118.360, 212.945],
  ["M9", 118.360, 220.945],
  ["M9", 111.960, 204.945],
  ["M9", 111.960, 212.945],
  ["M9", 111.960, 220.945],
  ["M9", 105.560, 204.945],
  ["M9", 105.560, 212.945],
  ["M9", 105.560, 220.945],
  ["M9", 118.360, 304.945],
  ["M9", 118.360, 312.945],
  ["M9", 118.360, 320.945],
  ["M9", 111.960, 304.945],
  ["M9", 111.960, 312.945],
  ["M9", 111.960, 320.945],
  ["M9", 105.560, 304.945],
  ["M9", 105.560, 312.945],
  ["M9", 105.560, 320.945],
  ["M9", 169.560, 54.945],
  ["M9", 169.560, 62.945],
  ["M9", 169.560, 70.945],
  ["M9", 163.160, 54.945],
  ["M9", 163.160, 62.945],
  ["M9", 163.160, 70.945],
  ["M9", 156.760, 54.945],
  ["M9", 156.760, 62.945],
  ["M9", 156.760, 70.945],
  ["M9", 169.560, 154.945],
  ["M9", 169.560, 162.945],
  ["M9", 169.560, 170.945],
  ["M9", 163.160, 154.945],
  ["M9", 163.160, 162.945],
  ["M9", 163.160, 170.945],
  ["M9", 156.760, 154.945],
  ["M9", 156.760, 162.945],
  ["M9", 156.760, 170.945],
  ["M9", 169.560, 254.945],
  ["M9", 169.560, 262.945],
  ["M9", 169.560, 270.945],
  ["M9", 163.160, 254.945],
  ["M9", 163.160, 262.945],
  ["M9", 163.160, 270.945],
  ["M9", 156.760, 254.945],
  ["M9", 156.760, 262.945],
  ["M9", 156.760, 270.945],
  ["M9", 220.760, 4.945],
  ["M9", 220.760, 12.945],
  ["M9", 220.760, 20.945],
  ["M9", 214.360, 4.945],
  ["M9", 214.360, 12.945],
  ["M9", 214.360, 20.945],
  ["M9", 207.960, 4.945],
  ["M9", 207.960, 12.945],
  ["M9", 207.960, 20.945],
  ["M9", 220.760, 104.945],
  ["M9", 220.760, 112.945],
  ["M9", 220.760, 120.945],
  ["M9", 214.360, 104.945],
  ["M9", 214.360, 112.945],
  ["M9", 214.360, 120.945],
  ["M9", 207.960, 104.945],
  ["M9", 207.960, 112.945],
  ["M9", 207.960, 120.945],
  ["M9", 220.760, 204.945],
  ["M9", 220.760, 212.945],
  ["M9", 220.760, 220.945],
  ["M9", 214.360, 204.945],
  ["M9", 214.360, 212.945],
  ["M9", 214.360, 220.945],
  ["M9", 207.960, 204.945],
  ["M9", 207.960, 212.945],
  ["M9", 207.960, 220.945],
  ["M9", 220.760, 304.945],
  ["M9", 220.760, 312.945],
  ["M9", 220.760, 320.945],
  ["M9", 214.360, 304.945],
  ["M9", 214.360, 312.945],
  ["M9", 214.360, 320.945],
  ["M9", 207.960, 304.945],
  ["M9", 207.960, 312.945],
  ["M9", 207.960, 320.945],
  ["M9", 271.960, 54.945],
  ["M9", 271.960, 62.945],
  ["M9", 271.960, 70.945],
  ["M9", 265.560, 54.945],
  ["M9", 265.560, 62.945],
  ["M9", 265.560, 70.945],
  ["M9", 259.160, 54.945],
  ["M9", 259.160, 62.945],
  ["M9", 259.160, 70.945],
  ["M9", 252.760, 54.945],
  ["M9", 252.760, 62.945],
  ["M9", 252.760, 70.945],
  ["M9", 271.960, 154.945],
  ["M9", 271.960, 162.945],
  ["M9", 271.960, 170.945],
  ["M9", 265.560, 154.945],
  ["M9", 265.560, 162.945],
  ["M9", 265.560, 170.945],
  ["M9", 259.160, 154.945],
  ["M9", 259.160, 162.945],
  ["M9", 259.160, 170.945],
  ["M9", 252.760, 154.945],
  ["M9", 252.760, 162.945],
  ["M9", 252.760, 170.945],
  ["M9", 271.960, 254.945],
  ["M9", 271.960, 262.945],
  ["M9", 271.960, 270.945],
  ["M9", 265.560, 254.945],
  ["M9", 265.560, 262.945],
  ["M9", 265.560, 270.945],
  ["M9", 259.160, 254.945],
  ["M9", 259.160, 262.945],
  ["M9", 259.160, 270.945],
  ["M9", 252.760, 254.945],
  ["M9", 252.760, 262.945],
  ["M9", 252.760, 270.945],
  ["M9", 316.760, 4.945],
  ["M9", 316.760, 12.945],
  ["M9", 316.760, 20.945],
  ["M9", 310.360, 4.945],
  ["M9", 310.360, 12.945],
  ["M9", 310.360, 20.945],
  ["M9", 303.960, 4.945],
  ["M9", 303.960, 12.945],
  ["M9", 303.960, 20.945],
  ["M9", 316.760, 104.945],
  ["M9", 316.760, 112.945],
  ["M9", 316.760, 120.945],
  ["M9", 310.360, 104.945],
  ["M9", 310.360, 112.945],
  ["M9", 310.360, 120.945],
  ["M9", 303.960, 104.945],
  ["M9", 303.960, 112.945],
  ["M9", 303.960, 120.945],
  ["M9", 316.760, 204.945],
  ["M9", 316.760, 212.945],
  ["M9", 316.760, 220.945],
  ["M9", 310.360, 204.945],
  ["M9", 310.360, 212.945],
  ["M9", 310.360, 220.945],
  ["M9", 303.960, 204.945],
  ["M9", 303.960, 212.945],
  ["M9", 303.960, 220.945],
  ["M9", 316.760, 304.945],
  ["M9", 316.760, 312.945],
  ["M9", 316.760, 320.945],
  ["M9", 310.360, 304.945],
  ["M9", 310.360, 312.945],
  ["M9", 310.360, 320.945],
  ["M9", 303.960, 304.945],
  ["M9", 303.960, 312.945],
  ["M9", 303.960, 320.945]
]
sources.VSS = [
  ["M9", 19.160, 54.945],
  ["M9", 19.160, 62.945],
  ["M9", 19.160, 70.945],
  ["M9", 12.760, 54.945],
  ["M9", 12.760, 62.945],
  ["M9", 12.760, 70.945],
  ["M9", 6.360, 54.945],
  ["M9", 6.360, 62.945],
  ["M9", 6.360, 70.945],
  ["M9", 19.160, 154.945],
  ["M9", 19.160, 162.945],
  ["M9", 19.160, 170.945],
  ["M9", 12.760, 154.945],
  ["M9", 12.760, 162.945],
  ["M9", 12.760, 170.945],
  ["M9", 6.360, 154.945],
  ["M9", 6.360, 162.945],
  ["M9", 6.360, 170.945],
  ["M9", 19.160, 254.945],
  ["M9", 19.160, 262.945],
  ["M9", 19.160, 270.945],
  ["M9", 12.760, 254.945],
  ["M9", 12.760, 262.945],
  ["M9", 12.760, 270.945],
  ["M9", 6.360, 254.945],
  ["M9", 6.360, 262.945],
  ["M9", 6.360, 270.945],
  ["M9", 70.360, 4.945],
  ["M9", 70.360, 12.945],
  ["M9", 70.360, 20.945],
  ["M9", 63.960, 4.945],
  ["M9", 63.960, 12.945],
  ["M9", 63.960, 20.945],
  ["M9", 57.560, 4.945],
  ["M9", 57.560, 12.945],
  ["M9", 57.560, 20.945],
  ["M9", 70.360, 104.945],
  ["M9", 70.360, 112.945],
  ["M9", 70.360, 120.945],
  ["M9", 63.960, 104.945],
  ["M9", 63.960, 112.945],
  ["M9", 63.960, 120.945],
  ["M9", 57.560, 104.945],
  ["M9", 57.560, 112.945],
  ["M9", 57.560, 120.945],
  ["M9", 70.360, 204.945],
  ["M9", 70.360, 212.945],
  ["M9", 70.360, 220.945],
  ["M9", 63.960, 204.945],
  ["M9", 63.960, 212.945],
  ["M9", 63.960, 220.945],
  ["M9", 57.560, 204.945],
  ["M9", 57.560, 212.945],
  ["M9", 57.560, 220.945],
  ["M9", 70.360, 304.945],
  ["M9", 70.360, 312.945],
  ["M9", 70.360, 320.945],
  ["M9", 63.960, 304.945],
  ["M9", 63.960, 312.945],
  ["M9", 63.960, 320.945],
  ["M9", 57.560, 304.945],
  ["M9", 57.560, 312.945],
  ["M9", 57.560, 320.945],
  ["M9", 121.560, 54.945],
  ["M9", 121.560, 62.945],
  ["M9", 121.560, 70.945],
  ["M9", 115.160, 54.945],
  ["M9", 115.160, 62.945],
  ["M9", 115.160, 70.945],
  ["M9", 108.760, 54.945],
  ["M9", 108.760, 62.945],
  ["M9", 108.760, 70.945],
  ["M9", 102.360, 54.945],
  ["M9", 102.360, 62.945],
  ["M9", 102.360, 70.945],
  ["M9", 121.560, 154.945],
  ["M9", 121.560, 162.945],
  ["M9", 121.560, 170.945],
  ["M9", 115.160, 154.945],
  ["M9", 115.160, 162.945],
  ["M9", 115.160, 170.945],
  ["M9", 108.760, 154.945],
  ["M9", 108.760, 162.945],
  ["M9", 108.760, 170.945],
  ["M9", 102.360, 154.945],
  ["M9", 102.360, 162.945],
  ["M9", 102.360, 170.945],
  ["M9", 121.560, 254.945],
  ["M9", 121.560, 262.945],
  ["M9", 121.560, 270.945],
  ["M9", 115.160, 254.945],
  ["M9", 115.160, 262.945],
  ["M9", 115.160, 270.945],
  ["M9", 108.760, 254.945],
  ["M9", 108.760, 262.945],
  ["M9", 108.760, 270.945],
  ["M9", 102.360, 254.945],
  ["M9", 102.360, 262.945],
  ["M9", 102.360, 270.945],
  ["M9", 166.360, 4.945],
  ["M9", 166.360, 12.945],
  ["M9", 166.360, 20.945],
  ["M9", 159.960, 4.945],
  ["M9", 159.960, 12.945],
  ["M9", 159.960, 20.945],
  ["M9", 153.560, 4.945],
  ["M9", 153.560, 12.945],
  ["M9", 153.560, 20.945],
  ["M9", 166.360, 104.945],
  ["M9", 166.360, 112.945],
  ["M9", 166.360, 120.945],
  ["M9", 159.960, 104.945],
  ["M9", 159.960, 112.945],
  ["M9", 159.960, 120.945],
  ["M9", 153.560, 104.945],
  ["M9", 153.560, 112.945],
  ["M9", 153.560, 120.945],
  ["M9", 166.360, 204.945],
  ["M9", 166.360, 212.945],
  ["M9", 166.360, 220.945],
  ["M9", 159.960, 204.945],
  ["M9", 159.960, 212.945],
  ["M9", 159.960, 220.945],
  ["M9", 153.560, 204.945],
  ["M9", 153.560, 212.945],
  ["M9", 153.560, 220.945],
  ["M9", 166.360, 304.945],
  ["M9", 166.360, 312.945],
  ["M9", 166.360, 320.945],
  ["M9", 159.960, 304.945],
  ["M9", 159.960, 312.945],
  ["M9", 159.960, 320.945],
  ["M9", 153.560, 304.945],
  ["M9", 153.560, 312.945],
  ["M9", 153.560, 320.945],
  ["M9", 217.560, 54.945],
  ["M9", 217.560, 62.945],
  ["M9", 217.560, 70.945],
  ["M9", 211.160, 54.945],
  ["M9", 211.160, 62.945],
  ["M9", 211.160, 70.945],
  ["M9", 204.760, 54.945],
  ["M9", 204.760, 62.945],
  ["M9", 204.760, 70.945],
  ["M9", 217.560, 154.945],
  ["M9", 217.560, 162.945],
  ["M9", 217.560, 170.945],
  ["M9", 211.160, 154.945],
  ["M9", 211.160, 162.945],
  ["M9", 211.160, 170.945],
  ["M9", 204.760, 154.945],
  ["M9", 204.760, 162.945],
  ["M9", 204.760, 170.945],
  ["M9", 217.560, 254.945],
  ["M9", 217.560, 262.945],
  ["M9", 217.560, 270.945],
  ["M9", 211.160, 254.945],
  ["M9", 211.160, 262.945],
  ["M9", 211.160, 270.945],
  ["M9", 204.760, 254.945],
  ["M9", 204.760, 262.945],
  ["M9", 204.760, 270.945],
  ["M9", 268.760, 4.945],
  ["M9", 268.760, 12.945],
  ["M9", 268.760, 20.945],
  ["M9", 262.360, 4.945],
  ["M9", 262.360, 12.945],
  ["M9", 262.360, 20.945],
  ["M9", 255.960, 4.945],
  ["M9", 255.960, 12.945],
  ["M9", 255.960, 20.945],
  ["M9", 268.760, 104.945],
  ["M9", 268.760, 112.945],
  ["M9", 268.760, 120.945],
  ["M9", 262.360, 104.945],
  ["M9", 262.360, 112.945],
  ["M9", 262.360, 120.945],
  ["M9", 255.960, 104.945],
  ["M9", 255.960, 112.945],
  ["M9", 255.960, 120.945],
  ["M9", 268.760, 204.945],
  ["M9", 268.760, 212.945],
  ["M9", 268.760, 220.945],
  ["M9", 262.360, 204.945],
  ["M9", 262.360, 212.945],
  ["M9", 262.360, 220.945],
  ["M9", 255.960, 204.945],
  ["M9", 255.960, 212.945],
  ["M9", 255.960, 220.945],
  ["M9", 268.760, 304.945],
  ["M9", 268.760, 312.945],
  ["M9", 268.760, 320.945],
  ["M9", 262.360, 304.945],
  ["M9", 262.360, 312.945],
  ["M9", 262.360, 320.945],
  ["M9", 255.960, 304.945],
  ["M9", 255.960, 312.945],
  ["M9", 255.960, 320.945],
  ["M9", 319.960, 54.945],
  ["M9", 319.960, 62.945],
  ["M9", 319.960, 70.945],
  ["M9", 313.560, 54.945],
  ["M9", 313.560, 62.945],
  ["M9", 313.560, 70.945],
  ["M9", 307.160, 54.945],
  ["M9", 307.160, 62.945],
  ["M9", 307.160, 70.945],
  ["M9", 319.960, 154.945],
  ["M9", 319.960, 162.945],
  ["M9", 319.960, 170.945],
  ["M9", 313.560, 154.945],
  ["M9", 313.560, 162.945],
  ["M9", 313.560, 170.945],
  ["M9", 307.160, 154.945],
  ["M9", 307.160, 162.945],
  ["M9", 307.160, 170.945],
  ["M9", 319.960, 254.945],
  ["M9", 319.960, 262.945],
  ["M9", 319.960, 270.945],
  ["M9", 313.560, 254.945],
  ["M9", 313.560, 262.945],
  ["M9", 313.560, 270.945],
  ["M9", 307.160, 254.945],
  ["M9", 307.160, 262.945],
  ["M9", 307.160, 270.945]
]
