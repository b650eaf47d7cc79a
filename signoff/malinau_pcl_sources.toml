# Feed points of the drop analysis, three along each M9 strap of a bump's own net under its pad.
# Copied from build/malinau_pcl/final/power_sources.toml, which flow/top_final.tcl writes.
[power]
sources.VDD = [
  ["M9", 13.997, 4.945],
  ["M9", 13.997, 12.945],
  ["M9", 13.997, 20.945],
  ["M9", 3.997, 4.945],
  ["M9", 3.997, 12.945],
  ["M9", 3.997, 20.945],
  ["M9", 13.997, 104.945],
  ["M9", 13.997, 112.945],
  ["M9", 13.997, 120.945],
  ["M9", 3.997, 104.945],
  ["M9", 3.997, 112.945],
  ["M9", 3.997, 120.945],
  ["M9", 13.997, 204.945],
  ["M9", 13.997, 212.945],
  ["M9", 13.997, 220.945],
  ["M9", 3.997, 204.945],
  ["M9", 3.997, 212.945],
  ["M9", 3.997, 220.945],
  ["M9", 13.997, 304.945],
  ["M9", 13.997, 312.945],
  ["M9", 13.997, 320.945],
  ["M9", 3.997, 304.945],
  ["M9", 3.997, 312.945],
  ["M9", 3.997, 320.945],
  ["M9", 63.997, 54.945],
  ["M9", 63.997, 62.945],
  ["M9", 63.997, 70.945],
  ["M9", 53.997, 54.945],
  ["M9", 53.997, 62.945],
  ["M9", 53.997, 70.945],
  ["M9", 63.997, 154.945],
  ["M9", 63.997, 162.945],
  ["M9", 63.997, 170.945],
  ["M9", 53.997, 154.945],
  ["M9", 53.997, 162.945],
  ["M9", 53.997, 170.945],
  ["M9", 63.997, 254.945],
  ["M9", 63.997, 262.945],
  ["M9", 63.997, 270.945],
  ["M9", 53.997, 254.945],
  ["M9", 53.997, 262.945],
  ["M9", 53.997, 270.945],
  ["M9", 113.997, 4.945],
  ["M9", 113.997, 12.945],
  ["M9", 113.997, 20.945],
  ["M9", 103.997, 4.945],
  ["M9", 103.997, 12.945],
  ["M9", 103.997, 20.945],
  ["M9", 113.997, 104.945],
  ["M9", 113.997, 112.945],
  ["M9", 113.997, 120.945],
  ["M9", 103.997, 104.945],
  ["M9", 103.997, 112.945],
  ["M9", 103.997, 120.945],
  ["M9", 113.997, 204.945],
  ["M9", 113.997, 212.945],
  ["M9", 113.997, 220.945],
  ["M9", 103.997, 204.945],
  ["M9", 103.997, 212.945],
  ["M9", 103.997, 220.945],
  ["M9", 113.997, 304.945],
  ["M9", 113.997, 312.945],
  ["M9", 113.997, 320.945],
  ["M9", 103.997, 304.945],
  ["M9", 103.997, 312.945],
  ["M9", 103.997, 320.945],
  ["M9", 163.997, 54.945],
  ["M9", 163.997, 62.945],
  ["M9", 163.997, 70.945],
  ["M9", 153.997, 54.945],
  ["M9", 153.997, 62.945],
  ["M9", 153.997, 70.945],
  ["M9", 163.997, 154.945],
  ["M9", 163.997, 162.945],
  ["M9", 163.997, 170.945],
  ["M9", 153.997, 154.945],
  ["M9", 153.997, 162.945],
  ["M9", 153.997, 170.945],
  ["M9", 163.997, 254.945],
  ["M9", 163.997, 262.945],
  ["M9", 163.997, 270.945],
  ["M9", 153.997, 254.945],
  ["M9", 153.997, 262.945],
  ["M9", 153.997, 270.945],
  ["M9", 213.997, 4.945],
  ["M9", 213.997, 12.945],
  ["M9", 213.997, 20.945],
  ["M9", 203.997, 4.945],
  ["M9", 203.997, 12.945],
  ["M9", 203.997, 20.945],
  ["M9", 213.997, 104.945],
  ["M9", 213.997, 112.945],
  ["M9", 213.997, 120.945],
  ["M9", 203.997, 104.945],
  ["M9", 203.997, 112.945],
  ["M9", 203.997, 120.945],
  ["M9", 213.997, 204.945],
  ["M9", 213.997, 212.945],
  ["M9", 213.997, 220.945],
  ["M9", 203.997, 204.945],
  ["M9", 203.997, 212.945],
  ["M9", 203.997, 220.945],
  ["M9", 213.997, 304.945],
  ["M9", 213.997, 312.945],
  ["M9", 213.997, 320.945],
  ["M9", 203.997, 304.945],
  ["M9", 203.997, 312.945],
  ["M9", 203.997, 320.945],
  ["M9", 263.997, 54.945],
  ["M9", 263.997, 62.945],
  ["M9", 263.997, 70.945],
  ["M9", 253.997, 54.945],
  ["M9", 253.997, 62.945],
  ["M9", 253.997, 70.945],
  ["M9", 263.997, 154.945],
  ["M9", 263.997, 162.945],
  ["M9", 263.997, 170.945],
  ["M9", 253.997, 154.945],
  ["M9", 253.997, 162.945],
  ["M9", 253.997, 170.945],
  ["M9", 263.997, 254.945],
  ["M9", 263.997, 262.945],
  ["M9", 263.997, 270.945],
  ["M9", 253.997, 254.945],
  ["M9", 253.997, 262.945],
  ["M9", 253.997, 270.945],
  ["M9", 313.997, 4.945],
  ["M9", 313.997, 12.945],
  ["M9", 313.997, 20.945],
  ["M9", 303.997, 4.945],
  ["M9", 303.997, 12.945],
  ["M9", 303.997, 20.945],
  ["M9", 313.997, 104.945],
  ["M9", 313.997, 112.945],
  ["M9", 313.997, 120.945],
  ["M9", 303.997, 104.945],
  ["M9", 303.997, 112.945],
  ["M9", 303.997, 120.945],
  ["M9", 313.997, 204.945],
  ["M9", 313.997, 212.945],
  ["M9", 313.997, 220.945],
  ["M9", 303.997, 204.945],
  ["M9", 303.997, 212.945],
  ["M9", 303.997, 220.945],
  ["M9", 313.997, 304.945],
  ["M9", 313.997, 312.945],
  ["M9", 313.997, 320.945],
  ["M9", 303.997, 304.945],
  ["M9", 303.997, 312.945],
  ["M9", 303.997, 320.945]
]
sources.VSS = [
  ["M9", 18.997, 54.945],
  ["M9", 18.997, 62.945],
  ["M9", 18.997, 70.945],
  ["M9", 8.997, 54.945],
  ["M9", 8.997, 62.945],
  ["M9", 8.997, 70.945],
  ["M9", 18.997, 154.945],
  ["M9", 18.997, 162.945],
  ["M9", 18.997, 170.945],
  ["M9", 8.997, 154.945],
  ["M9", 8.997, 162.945],
  ["M9", 8.997, 170.945],
  ["M9", 18.997, 254.945],
  ["M9", 18.997, 262.945],
  ["M9", 18.997, 270.945],
  ["M9", 8.997, 254.945],
  ["M9", 8.997, 262.945],
  ["M9", 8.997, 270.945],
  ["M9", 68.997, 4.945],
  ["M9", 68.997, 12.945],
  ["M9", 68.997, 20.945],
  ["M9", 58.997, 4.945],
  ["M9", 58.997, 12.945],
  ["M9", 58.997, 20.945],
  ["M9", 68.997, 104.945],
  ["M9", 68.997, 112.945],
  ["M9", 68.997, 120.945],
  ["M9", 58.997, 104.945],
  ["M9", 58.997, 112.945],
  ["M9", 58.997, 120.945],
  ["M9", 68.997, 204.945],
  ["M9", 68.997, 212.945],
  ["M9", 68.997, 220.945],
  ["M9", 58.997, 204.945],
  ["M9", 58.997, 212.945],
  ["M9", 58.997, 220.945],
  ["M9", 68.997, 304.945],
  ["M9", 68.997, 312.945],
  ["M9", 68.997, 320.945],
  ["M9", 58.997, 304.945],
  ["M9", 58.997, 312.945],
  ["M9", 58.997, 320.945],
  ["M9", 118.997, 54.945],
  ["M9", 118.997, 62.945],
  ["M9", 118.997, 70.945],
  ["M9", 108.997, 54.945],
  ["M9", 108.997, 62.945],
  ["M9", 108.997, 70.945],
  ["M9", 118.997, 154.945],
  ["M9", 118.997, 162.945],
  ["M9", 118.997, 170.945],
  ["M9", 108.997, 154.945],
  ["M9", 108.997, 162.945],
  ["M9", 108.997, 170.945],
  ["M9", 118.997, 254.945],
  ["M9", 118.997, 262.945],
  ["M9", 118.997, 270.945],
  ["M9", 108.997, 254.945],
  ["M9", 108.997, 262.945],
  ["M9", 108.997, 270.945],
  ["M9", 168.997, 4.945],
  ["M9", 168.997, 12.945],
  ["M9", 168.997, 20.945],
  ["M9", 158.997, 4.945],
  ["M9", 158.997, 12.945],
  ["M9", 158.997, 20.945],
  ["M9", 168.997, 104.945],
  ["M9", 168.997, 112.945],
  ["M9", 168.997, 120.945],
  ["M9", 158.997, 104.945],
  ["M9", 158.997, 112.945],
  ["M9", 158.997, 120.945],
  ["M9", 168.997, 204.945],
  ["M9", 168.997, 212.945],
  ["M9", 168.997, 220.945],
  ["M9", 158.997, 204.945],
  ["M9", 158.997, 212.945],
  ["M9", 158.997, 220.945],
  ["M9", 168.997, 304.945],
  ["M9", 168.997, 312.945],
  ["M9", 168.997, 320.945],
  ["M9", 158.997, 304.945],
  ["M9", 158.997, 312.945],
  ["M9", 158.997, 320.945],
  ["M9", 218.997, 54.945],
  ["M9", 218.997, 62.945],
  ["M9", 218.997, 70.945],
  ["M9", 208.997, 54.945],
  ["M9", 208.997, 62.945],
  ["M9", 208.997, 70.945],
  ["M9", 218.997, 154.945],
  ["M9", 218.997, 162.945],
  ["M9", 218.997, 170.945],
  ["M9", 208.997, 154.945],
  ["M9", 208.997, 162.945],
  ["M9", 208.997, 170.945],
  ["M9", 218.997, 254.945],
  ["M9", 218.997, 262.945],
  ["M9", 218.997, 270.945],
  ["M9", 208.997, 254.945],
  ["M9", 208.997, 262.945],
  ["M9", 208.997, 270.945],
  ["M9", 268.997, 4.945],
  ["M9", 268.997, 12.945],
  ["M9", 268.997, 20.945],
  ["M9", 258.997, 4.945],
  ["M9", 258.997, 12.945],
  ["M9", 258.997, 20.945],
  ["M9", 268.997, 104.945],
  ["M9", 268.997, 112.945],
  ["M9", 268.997, 120.945],
  ["M9", 258.997, 104.945],
  ["M9", 258.997, 112.945],
  ["M9", 258.997, 120.945],
  ["M9", 268.997, 204.945],
  ["M9", 268.997, 212.945],
  ["M9", 268.997, 220.945],
  ["M9", 258.997, 204.945],
  ["M9", 258.997, 212.945],
  ["M9", 258.997, 220.945],
  ["M9", 268.997, 304.945],
  ["M9", 268.997, 312.945],
  ["M9", 268.997, 320.945],
  ["M9", 258.997, 304.945],
  ["M9", 258.997, 312.945],
  ["M9", 258.997, 320.945],
  ["M9", 318.997, 54.945],
  ["M9", 318.997, 62.945],
  ["M9", 318.997, 70.945],
  ["M9", 308.997, 54.945],
  ["M9", 308.997, 62.945],
  ["M9", 308.997, 70.945],
  ["M9", 318.997, 154.945],
  ["M9", 318.997, 162.945],
  ["M9", 318.997, 170.945],
  ["M9", 308.997, 154.945],
  ["M9", 308.997, 162.945],
  ["M9", 308.997, 170.945],
  ["M9", 318.997, 254.945],
  ["M9", 318.997, 262.945],
  ["M9", 318.997, 270.945],
  ["M9", 308.997, 254.945],
  ["M9", 308.997, 262.945],
  ["M9", 308.997, 270.945]
]
