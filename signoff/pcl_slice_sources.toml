# Written by flow/power_sources.tcl from the slice's power grid (make signoff/pcl_slice_sources.toml).
[power]
sources.VDD = [
  ["M6", 1.000, 104.680],
  ["M6", 6.400, 104.680],
  ["M6", 11.800, 104.680],
  ["M6", 17.200, 104.680],
  ["M6", 22.600, 104.680],
  ["M6", 28.000, 104.680],
  ["M6", 33.400, 104.680],
  ["M6", 38.800, 104.680],
  ["M6", 44.200, 104.680],
  ["M6", 49.600, 104.680],
  ["M6", 55.000, 104.680],
  ["M6", 60.400, 104.680],
  ["M6", 65.800, 104.680],
  ["M6", 71.200, 104.680],
  ["M6", 76.600, 104.680],
  ["M6", 82.000, 104.680],
  ["M6", 87.400, 104.680],
  ["M6", 92.800, 104.680],
  ["M6", 98.200, 104.680],
  ["M6", 103.600, 104.680],
  ["M6", 109.000, 104.680],
  ["M6", 114.400, 104.680],
  ["M6", 119.800, 104.680],
  ["M6", 125.200, 104.680],
  ["M6", 130.600, 104.680],
  ["M6", 136.000, 104.680],
  ["M6", 141.400, 104.680],
  ["M6", 146.800, 104.680],
  ["M6", 152.200, 104.680],
  ["M6", 1.000, 99.280],
  ["M6", 6.400, 99.280],
  ["M6", 11.800, 99.280],
  ["M6", 17.200, 99.280],
  ["M6", 22.600, 99.280],
  ["M6", 28.000, 99.280],
  ["M6", 33.400, 99.280],
  ["M6", 38.800, 99.280],
  ["M6", 44.200, 99.280],
  ["M6", 49.600, 99.280],
  ["M6", 55.000, 99.280],
  ["M6", 60.400, 99.280],
  ["M6", 65.800, 99.280],
  ["M6", 71.200, 99.280],
  ["M6", 76.600, 99.280],
  ["M6", 82.000, 99.280],
  ["M6", 87.400, 99.280],
  ["M6", 92.800, 99.280],
  ["M6", 98.200, 99.280],
  ["M6", 103.600, 99.280],
  ["M6", 109.000, 99.280],
  ["M6", 114.400, 99.280],
  ["M6", 119.800, 99.280],
  ["M6", 125.200, 99.280],
  ["M6", 130.600, 99.280],
  ["M6", 136.000, 99.280],
  ["M6", 141.400, 99.280],
  ["M6", 146.800, 99.280],
  ["M6", 152.200, 99.280],
  ["M6", 1.000, 93.880],
  ["M6", 6.400, 93.880],
  ["M6", 11.800, 93.880],
  ["M6", 17.200, 93.880],
  ["M6", 22.600, 93.880],
  ["M6", 28.000, 93.880],
  ["M6", 33.400, 93.880],
  ["M6", 38.800, 93.880],
  ["M6", 44.200, 93.880],
  ["M6", 49.600, 93.880],
  ["M6", 55.000, 93.880],
  ["M6", 60.400, 93.880],
  ["M6", 65.800, 93.880],
  ["M6", 71.200, 93.880],
  ["M6", 76.600, 93.880],
  ["M6", 82.000, 93.880],
  ["M6", 87.400, 93.880],
  ["M6", 92.800, 93.880],
  ["M6", 98.200, 93.880],
  ["M6", 103.600, 93.880],
  ["M6", 109.000, 93.880],
  ["M6", 114.400, 93.880],
  ["M6", 119.800, 93.880],
  ["M6", 125.200, 93.880],
  ["M6", 130.600, 93.880],
  ["M6", 136.000, 93.880],
  ["M6", 141.400, 93.880],
  ["M6", 146.800, 93.880],
  ["M6", 152.200, 93.880],
  ["M6", 1.000, 88.480],
  ["M6", 6.400, 88.480],
  ["M6", 11.800, 88.480],
  ["M6", 17.200, 88.480],
  ["M6", 22.600, 88.480],
  ["M6", 28.000, 88.480],
  ["M6", 33.400, 88.480],
  ["M6", 38.800, 88.480],
  ["M6", 44.200, 88.480],
  ["M6", 49.600, 88.480],
  ["M6", 55.000, 88.480],
  ["M6", 60.400, 88.480],
  ["M6", 65.800, 88.480],
  ["M6", 71.200, 88.480],
  ["M6", 76.600, 88.480],
  ["M6", 82.000, 88.480],
  ["M6", 87.400, 88.480],
  ["M6", 92.800, 88.480],
  ["M6", 98.200, 88.480],
  ["M6", 103.600, 88.480],
  ["M6", 109.000, 88.480],
  ["M6", 114.400, 88.480],
  ["M6", 119.800, 88.480],
  ["M6", 125.200, 88.480],
  ["M6", 130.600, 88.480],
  ["M6", 136.000, 88.480],
  ["M6", 141.400, 88.480],
  ["M6", 146.800, 88.480],
  ["M6", 152.200, 88.480],
  ["M6", 1.000, 83.080],
  ["M6", 6.400, 83.080],
  ["M6", 11.800, 83.080],
  ["M6", 17.200, 83.080],
  ["M6", 22.600, 83.080],
  ["M6", 28.000, 83.080],
  ["M6", 33.400, 83.080],
  ["M6", 38.800, 83.080],
  ["M6", 44.200, 83.080],
  ["M6", 49.600, 83.080],
  ["M6", 55.000, 83.080],
  ["M6", 60.400, 83.080],
  ["M6", 65.800, 83.080],
  ["M6", 71.200, 83.080],
  ["M6", 76.600, 83.080],
  ["M6", 82.000, 83.080],
  ["M6", 87.400, 83.080],
  ["M6", 92.800, 83.080],
  ["M6", 98.200, 83.080],
  ["M6", 103.600, 83.080],
  ["M6", 109.000, 83.080],
  ["M6", 114.400, 83.080],
  ["M6", 119.800, 83.080],
  ["M6", 125.200, 83.080],
  ["M6", 130.600, 83.080],
  ["M6", 136.000, 83.080],
  ["M6", 141.400, 83.080],
  ["M6", 146.800, 83.080],
  ["M6", 152.200, 83.080],
  ["M6", 1.000, 77.680],
  ["M6", 6.400, 77.680],
  ["M6", 11.800, 77.680],
  ["M6", 17.200, 77.680],
  ["M6", 22.600, 77.680],
  ["M6", 28.000, 77.680],
  ["M6", 33.400, 77.680],
  ["M6", 38.800, 77.680],
  ["M6", 44.200, 77.680],
  ["M6", 49.600, 77.680],
  ["M6", 55.000, 77.680],
  ["M6", 60.400, 77.680],
  ["M6", 65.800, 77.680],
  ["M6", 71.200, 77.680],
  ["M6", 76.600, 77.680],
  ["M6", 82.000, 77.680],
  ["M6", 87.400, 77.680],
  ["M6", 92.800, 77.680],
  ["M6", 98.200, 77.680],
  ["M6", 103.600, 77.680],
  ["M6", 109.000, 77.680],
  ["M6", 114.400, 77.680],
  ["M6", 119.800, 77.680],
  ["M6", 125.200, 77.680],
  ["M6", 130.600, 77.680],
  ["M6", 136.000, 77.680],
  ["M6", 141.400, 77.680],
  ["M6", 146.800, 77.680],
  ["M6", 152.200, 77.680],
  ["M6", 1.000, 72.280],
  ["M6", 6.400, 72.280],
  ["M6", 11.800, 72.280],
  ["M6", 17.200, 72.280],
  ["M6", 22.600, 72.280],
  ["M6", 28.000, 72.280],
  ["M6", 33.400, 72.280],
  ["M6", 38.800, 72.280],
  ["M6", 44.200, 72.280],
  ["M6", 49.600, 72.280],
  ["M6", 55.000, 72.280],
  ["M6", 60.400, 72.280],
  ["M6", 65.800, 72.280],
  ["M6", 71.200, 72.280],
  ["M6", 76.600, 72.280],
  ["M6", 82.000, 72.280],
  ["M6", 87.400, 72.280],
  ["M6", 92.800, 72.280],
  ["M6", 98.200, 72.280],
  ["M6", 103.600, 72.280],
  ["M6", 109.000, 72.280],
  ["M6", 114.400, 72.280],
  ["M6", 119.800, 72.280],
  ["M6", 125.200, 72.280],
  ["M6", 130.600, 72.280],
  ["M6", 136.000, 72.280],
  ["M6", 141.400, 72.280],
  ["M6", 146.800, 72.280],
  ["M6", 152.200, 72.280],
  ["M6", 1.000, 66.880],
  ["M6", 6.400, 66.880],
  ["M6", 11.800, 66.880],
  ["M6", 17.200, 66.880],
  ["M6", 22.600, 66.880],
  ["M6", 28.000, 66.880],
  ["M6", 33.400, 66.880],
  ["M6", 38.800, 66.880],
  ["M6", 44.200, 66.880],
  ["M6", 49.600, 66.880],
  ["M6", 55.000, 66.880],
  ["M6", 60.400, 66.880],
  ["M6", 65.800, 66.880],
  ["M6", 71.200, 66.880],
  ["M6", 76.600, 66.880],
  ["M6", 82.000, 66.880],
  ["M6", 87.400, 66.880],
  ["M6", 92.800, 66.880],
  ["M6", 98.200, 66.880],
  ["M6", 103.600, 66.880],
  ["M6", 109.000, 66.880],
  ["M6", 114.400, 66.880],
  ["M6", 119.800, 66.880],
  ["M6", 125.200, 66.880],
  ["M6", 130.600, 66.880],
  ["M6", 136.000, 66.880],
  ["M6", 141.400, 66.880],
  ["M6", 146.800, 66.880],
  ["M6", 152.200, 66.880],
  ["M6", 1.000, 61.480],
  ["M6", 6.400, 61.480],
  ["M6", 11.800, 61.480],
  ["M6", 17.200, 61.480],
  ["M6", 22.600, 61.480],
  ["M6", 28.000, 61.480],
  ["M6", 33.400, 61.480],
  ["M6", 38.800, 61.480],
  ["M6", 44.200, 61.480],
  ["M6", 49.600, 61.480],
  ["M6", 55.000, 61.480],
  ["M6", 60.400, 61.480],
  ["M6", 65.800, 61.480],
  ["M6", 71.200, 61.480],
  ["M6", 76.600, 61.480],
  ["M6", 82.000, 61.480],
  ["M6", 87.400, 61.480],
  ["M6", 92.800, 61.480],
  ["M6", 98.200, 61.480],
  ["M6", 103.600, 61.480],
  ["M6", 109.000, 61.480],
  ["M6", 114.400, 61.480],
  ["M6", 119.800, 61.480],
  ["M6", 125.200, 61.480],
  ["M6", 130.600, 61.480],
  ["M6", 136.000, 61.480],
  ["M6", 141.400, 61.480],
  ["M6", 146.800, 61.480],
  ["M6", 152.200, 61.480],
  ["M6", 1.000, 56.080],
  ["M6", 6.400, 56.080],
  ["M6", 11.800, 56.080],
  ["M6", 17.200, 56.080],
  ["M6", 22.600, 56.080],
  ["M6", 28.000, 56.080],
  ["M6", 33.400, 56.080],
  ["M6", 38.800, 56.080],
  ["M6", 44.200, 56.080],
  ["M6", 49.600, 56.080],
  ["M6", 55.000, 56.080],
  ["M6", 60.400, 56.080],
  ["M6", 65.800, 56.080],
  ["M6", 71.200, 56.080],
  ["M6", 76.600, 56.080],
  ["M6", 82.000, 56.080],
  ["M6", 87.400, 56.080],
  ["M6", 92.800, 56.080],
  ["M6", 98.200, 56.080],
  ["M6", 103.600, 56.080],
  ["M6", 109.000, 56.080],
  ["M6", 114.400, 56.080],
  ["M6", 119.800, 56.080],
  ["M6", 125.200, 56.080],
  ["M6", 130.600, 56.080],
  ["M6", 136.000, 56.080],
  ["M6", 141.400, 56.080],
  ["M6", 146.800, 56.080],
  ["M6", 152.200, 56.080],
  ["M6", 1.000, 50.680],
  ["M6", 6.400, 50.680],
  ["M6", 11.800, 50.680],
  ["M6", 17.200, 50.680],
  ["M6", 22.600, 50.680],
  ["M6", 28.000, 50.680],
  ["M6", 33.400, 50.680],
  ["M6", 38.800, 50.680],
  ["M6", 44.200, 50.680],
  ["M6", 49.600, 50.680],
  ["M6", 55.000, 50.680],
  ["M6", 60.400, 50.680],
  ["M6", 65.800, 50.680],
  ["M6", 71.200, 50.680],
  ["M6", 76.600, 50.680],
  ["M6", 82.000, 50.680],
  ["M6", 87.400, 50.680],
  ["M6", 92.800, 50.680],
  ["M6", 98.200, 50.680],
  ["M6", 103.600, 50.680],
  ["M6", 109.000, 50.680],
  ["M6", 114.400, 50.680],
  ["M6", 119.800, 50.680],
  ["M6", 125.200, 50.680],
  ["M6", 130.600, 50.680],
  ["M6", 136.000, 50.680],
  ["M6", 141.400, 50.680],
  ["M6", 146.800, 50.680],
  ["M6", 152.200, 50.680],
  ["M6", 1.000, 45.280],
  ["M6", 6.400, 45.280],
  ["M6", 11.800, 45.280],
  ["M6", 17.200, 45.280],
  ["M6", 22.600, 45.280],
  ["M6", 28.000, 45.280],
  ["M6", 33.400, 45.280],
  ["M6", 38.800, 45.280],
  ["M6", 44.200, 45.280],
  ["M6", 49.600, 45.280],
  ["M6", 55.000, 45.280],
  ["M6", 60.400, 45.280],
  ["M6", 65.800, 45.280],
  ["M6", 71.200, 45.280],
  ["M6", 76.600, 45.280],
  ["M6", 82.000, 45.280],
  ["M6", 87.400, 45.280],
  ["M6", 92.800, 45.280],
  ["M6", 98.200, 45.280],
  ["M6", 103.600, 45.280],
  ["M6", 109.000, 45.280],
  ["M6", 114.400, 45.280],
  ["M6", 119.800, 45.280],
  ["M6", 125.200, 45.280],
  ["M6", 130.600, 45.280],
  ["M6", 136.000, 45.280],
  ["M6", 141.400, 45.280],
  ["M6", 146.800, 45.280],
  ["M6", 152.200, 45.280],
  ["M6", 1.000, 39.880],
  ["M6", 6.400, 39.880],
  ["M6", 11.800, 39.880],
  ["M6", 17.200, 39.880],
  ["M6", 22.600, 39.880],
  ["M6", 28.000, 39.880],
  ["M6", 33.400, 39.880],
  ["M6", 38.800, 39.880],
  ["M6", 44.200, 39.880],
  ["M6", 49.600, 39.880],
  ["M6", 55.000, 39.880],
  ["M6", 60.400, 39.880],
  ["M6", 65.800, 39.880],
  ["M6", 71.200, 39.880],
  ["M6", 76.600, 39.880],
  ["M6", 82.000, 39.880],
  ["M6", 87.400, 39.880],
  ["M6", 92.800, 39.880],
  ["M6", 98.200, 39.880],
  ["M6", 103.600, 39.880],
  ["M6", 109.000, 39.880],
  ["M6", 114.400, 39.880],
  ["M6", 119.800, 39.880],
  ["M6", 125.200, 39.880],
  ["M6", 130.600, 39.880],
  ["M6", 136.000, 39.880],
  ["M6", 141.400, 39.880],
  ["M6", 146.800, 39.880],
  ["M6", 152.200, 39.880],
  ["M6", 1.000, 34.480],
  ["M6", 6.400, 34.480],
  ["M6", 11.800, 34.480],
  ["M6", 17.200, 34.480],
  ["M6", 22.600, 34.480],
  ["M6", 28.000, 34.480],
  ["M6", 33.400, 34.480],
  ["M6", 38.800, 34.480],
  ["M6", 44.200, 34.480],
  ["M6", 49.600, 34.480],
  ["M6", 55.000, 34.480],
  ["M6", 60.400, 34.480],
  ["M6", 65.800, 34.480],
  ["M6", 71.200, 34.480],
  ["M6", 76.600, 34.480],
  ["M6", 82.000, 34.480],
  ["M6", 87.400, 34.480],
  ["M6", 92.800, 34.480],
  ["M6", 98.200, 34.480],
  ["M6", 103.600, 34.480],
  ["M6", 109.000, 34.480],
  ["M6", 114.400, 34.480],
  ["M6", 119.800, 34.480],
  ["M6", 125.200, 34.480],
  ["M6", 130.600, 34.480],
  ["M6", 136.000, 34.480],
  ["M6", 141.400, 34.480],
  ["M6", 146.800, 34.480],
  ["M6", 152.200, 34.480],
  ["M6", 1.000, 29.080],
  ["M6", 6.400, 29.080],
  ["M6", 11.800, 29.080],
  ["M6", 17.200, 29.080],
  ["M6", 22.600, 29.080],
  ["M6", 28.000, 29.080],
  ["M6", 33.400, 29.080],
  ["M6", 38.800, 29.080],
  ["M6", 44.200, 29.080],
  ["M6", 49.600, 29.080],
  ["M6", 55.000, 29.080],
  ["M6", 60.400, 29.080],
  ["M6", 65.800, 29.080],
  ["M6", 71.200, 29.080],
  ["M6", 76.600, 29.080],
  ["M6", 82.000, 29.080],
  ["M6", 87.400, 29.080],
  ["M6", 92.800, 29.080],
  ["M6", 98.200, 29.080],
  ["M6", 103.600, 29.080],
  ["M6", 109.000, 29.080],
  ["M6", 114.400, 29.080],
  ["M6", 119.800, 29.080],
  ["M6", 125.200, 29.080],
  ["M6", 130.600, 29.080],
  ["M6", 136.000, 29.080],
  ["M6", 141.400, 29.080],
  ["M6", 146.800, 29.080],
  ["M6", 152.200, 29.080],
  ["M6", 1.000, 23.680],
  ["M6", 6.400, 23.680],
  ["M6", 11.800, 23.680],
  ["M6", 17.200, 23.680],
  ["M6", 22.600, 23.680],
  ["M6", 28.000, 23.680],
  ["M6", 33.400, 23.680],
  ["M6", 38.800, 23.680],
  ["M6", 44.200, 23.680],
  ["M6", 49.600, 23.680],
  ["M6", 55.000, 23.680],
  ["M6", 60.400, 23.680],
  ["M6", 65.800, 23.680],
  ["M6", 71.200, 23.680],
  ["M6", 76.600, 23.680],
  ["M6", 82.000, 23.680],
  ["M6", 87.400, 23.680],
  ["M6", 92.800, 23.680],
  ["M6", 98.200, 23.680],
  ["M6", 103.600, 23.680],
  ["M6", 109.000, 23.680],
  ["M6", 114.400, 23.680],
  ["M6", 119.800, 23.680],
  ["M6", 125.200, 23.680],
  ["M6", 130.600, 23.680],
  ["M6", 136.000, 23.680],
  ["M6", 141.400, 23.680],
  ["M6", 146.800, 23.680],
  ["M6", 152.200, 23.680],
  ["M6", 1.000, 18.280],
  ["M6", 6.400, 18.280],
  ["M6", 11.800, 18.280],
  ["M6", 17.200, 18.280],
  ["M6", 22.600, 18.280],
  ["M6", 28.000, 18.280],
  ["M6", 33.400, 18.280],
  ["M6", 38.800, 18.280],
  ["M6", 44.200, 18.280],
  ["M6", 49.600, 18.280],
  ["M6", 55.000, 18.280],
  ["M6", 60.400, 18.280],
  ["M6", 65.800, 18.280],
  ["M6", 71.200, 18.280],
  ["M6", 76.600, 18.280],
  ["M6", 82.000, 18.280],
  ["M6", 87.400, 18.280],
  ["M6", 92.800, 18.280],
  ["M6", 98.200, 18.280],
  ["M6", 103.600, 18.280],
  ["M6", 109.000, 18.280],
  ["M6", 114.400, 18.280],
  ["M6", 119.800, 18.280],
  ["M6", 125.200, 18.280],
  ["M6", 130.600, 18.280],
  ["M6", 136.000, 18.280],
  ["M6", 141.400, 18.280],
  ["M6", 146.800, 18.280],
  ["M6", 152.200, 18.280],
  ["M6", 1.000, 12.880],
  ["M6", 6.400, 12.880],
  ["M6", 11.800, 12.880],
  ["M6", 17.200, 12.880],
  ["M6", 22.600, 12.880],
  ["M6", 28.000, 12.880],
  ["M6", 33.400, 12.880],
  ["M6", 38.800, 12.880],
  ["M6", 44.200, 12.880],
  ["M6", 49.600, 12.880],
  ["M6", 55.000, 12.880],
  ["M6", 60.400, 12.880],
  ["M6", 65.800, 12.880],
  ["M6", 71.200, 12.880],
  ["M6", 76.600, 12.880],
  ["M6", 82.000, 12.880],
  ["M6", 87.400, 12.880],
  ["M6", 92.800, 12.880],
  ["M6", 98.200, 12.880],
  ["M6", 103.600, 12.880],
  ["M6", 109.000, 12.880],
  ["M6", 114.400, 12.880],
  ["M6", 119.800, 12.880],
  ["M6", 125.200, 12.880],
  ["M6", 130.600, 12.880],
  ["M6", 136.000, 12.880],
  ["M6", 141.400, 12.880],
  ["M6", 146.800, 12.880],
  ["M6", 152.200, 12.880],
  ["M6", 1.000, 7.480],
  ["M6", 6.400, 7.480],
  ["M6", 11.800, 7.480],
  ["M6", 17.200, 7.480],
  ["M6", 22.600, 7.480],
  ["M6", 28.000, 7.480],
  ["M6", 33.400, 7.480],
  ["M6", 38.800, 7.480],
  ["M6", 44.200, 7.480],
  ["M6", 49.600, 7.480],
  ["M6", 55.000, 7.480],
  ["M6", 60.400, 7.480],
  ["M6", 65.800, 7.480],
  ["M6", 71.200, 7.480],
  ["M6", 76.600, 7.480],
  ["M6", 82.000, 7.480],
  ["M6", 87.400, 7.480],
  ["M6", 92.800, 7.480],
  ["M6", 98.200, 7.480],
  ["M6", 103.600, 7.480],
  ["M6", 109.000, 7.480],
  ["M6", 114.400, 7.480],
  ["M6", 119.800, 7.480],
  ["M6", 125.200, 7.480],
  ["M6", 130.600, 7.480],
  ["M6", 136.000, 7.480],
  ["M6", 141.400, 7.480],
  ["M6", 146.800, 7.480],
  ["M6", 152.200, 7.480],
  ["M6", 1.000, 2.080],
  ["M6", 6.400, 2.080],
  ["M6", 11.800, 2.080],
  ["M6", 17.200, 2.080],
  ["M6", 22.600, 2.080],
  ["M6", 28.000, 2.080],
  ["M6", 33.400, 2.080],
  ["M6", 38.800, 2.080],
  ["M6", 44.200, 2.080],
  ["M6", 49.600, 2.080],
  ["M6", 55.000, 2.080],
  ["M6", 60.400, 2.080],
  ["M6", 65.800, 2.080],
  ["M6", 71.200, 2.080],
  ["M6", 76.600, 2.080],
  ["M6", 82.000, 2.080],
  ["M6", 87.400, 2.080],
  ["M6", 92.800, 2.080],
  ["M6", 98.200, 2.080],
  ["M6", 103.600, 2.080],
  ["M6", 109.000, 2.080],
  ["M6", 114.400, 2.080],
  ["M6", 119.800, 2.080],
  ["M6", 125.200, 2.080],
  ["M6", 130.600, 2.080],
  ["M6", 136.000, 2.080],
  ["M6", 141.400, 2.080],
  ["M6", 146.800, 2.080],
  ["M6", 152.200, 2.080]
]
sources.VSS = [
  ["M6", 3.700, 105.192],
  ["M6", 9.100, 105.192],
  ["M6", 14.500, 105.192],
  ["M6", 19.900, 105.192],
  ["M6", 25.300, 105.192],
  ["M6", 30.700, 105.192],
  ["M6", 36.100, 105.192],
  ["M6", 41.500, 105.192],
  ["M6", 46.900, 105.192],
  ["M6", 52.300, 105.192],
  ["M6", 57.700, 105.192],
  ["M6", 63.100, 105.192],
  ["M6", 68.500, 105.192],
  ["M6", 73.900, 105.192],
  ["M6", 79.300, 105.192],
  ["M6", 84.700, 105.192],
  ["M6", 90.100, 105.192],
  ["M6", 95.500, 105.192],
  ["M6", 100.900, 105.192],
  ["M6", 106.300, 105.192],
  ["M6", 111.700, 105.192],
  ["M6", 117.100, 105.192],
  ["M6", 122.500, 105.192],
  ["M6", 127.900, 105.192],
  ["M6", 133.300, 105.192],
  ["M6", 138.700, 105.192],
  ["M6", 144.100, 105.192],
  ["M6", 149.500, 105.192],
  ["M6", 3.700, 99.792],
  ["M6", 9.100, 99.792],
  ["M6", 14.500, 99.792],
  ["M6", 19.900, 99.792],
  ["M6", 25.300, 99.792],
  ["M6", 30.700, 99.792],
  ["M6", 36.100, 99.792],
  ["M6", 41.500, 99.792],
  ["M6", 46.900, 99.792],
  ["M6", 52.300, 99.792],
  ["M6", 57.700, 99.792],
  ["M6", 63.100, 99.792],
  ["M6", 68.500, 99.792],
  ["M6", 73.900, 99.792],
  ["M6", 79.300, 99.792],
  ["M6", 84.700, 99.792],
  ["M6", 90.100, 99.792],
  ["M6", 95.500, 99.792],
  ["M6", 100.900, 99.792],
  ["M6", 106.300, 99.792],
  ["M6", 111.700, 99.792],
  ["M6", 117.100, 99.792],
  ["M6", 122.500, 99.792],
  ["M6", 127.900, 99.792],
  ["M6", 133.300, 99.792],
  ["M6", 138.700, 99.792],
  ["M6", 144.100, 99.792],
  ["M6", 149.500, 99.792],
  ["M6", 3.700, 94.392],
  ["M6", 9.100, 94.392],
  ["M6", 14.500, 94.392],
  ["M6", 19.900, 94.392],
  ["M6", 25.300, 94.392],
  ["M6", 30.700, 94.392],
  ["M6", 36.100, 94.392],
  ["M6", 41.500, 94.392],
  ["M6", 46.900, 94.392],
  ["M6", 52.300, 94.392],
  ["M6", 57.700, 94.392],
  ["M6", 63.100, 94.392],
  ["M6", 68.500, 94.392],
  ["M6", 73.900, 94.392],
  ["M6", 79.300, 94.392],
  ["M6", 84.700, 94.392],
  ["M6", 90.100, 94.392],
  ["M6", 95.500, 94.392],
  ["M6", 100.900, 94.392],
  ["M6", 106.300, 94.392],
  ["M6", 111.700, 94.392],
  ["M6", 117.100, 94.392],
  ["M6", 122.500, 94.392],
  ["M6", 127.900, 94.392],
  ["M6", 133.300, 94.392],
  ["M6", 138.700, 94.392],
  ["M6", 144.100, 94.392],
  ["M6", 149.500, 94.392],
  ["M6", 3.700, 88.992],
  ["M6", 9.100, 88.992],
  ["M6", 14.500, 88.992],
  ["M6", 19.900, 88.992],
  ["M6", 25.300, 88.992],
  ["M6", 30.700, 88.992],
  ["M6", 36.100, 88.992],
  ["M6", 41.500, 88.992],
  ["M6", 46.900, 88.992],
  ["M6", 52.300, 88.992],
  ["M6", 57.700, 88.992],
  ["M6", 63.100, 88.992],
  ["M6", 68.500, 88.992],
  ["M6", 73.900, 88.992],
  ["M6", 79.300, 88.992],
  ["M6", 84.700, 88.992],
  ["M6", 90.100, 88.992],
  ["M6", 95.500, 88.992],
  ["M6", 100.900, 88.992],
  ["M6", 106.300, 88.992],
  ["M6", 111.700, 88.992],
  ["M6", 117.100, 88.992],
  ["M6", 122.500, 88.992],
  ["M6", 127.900, 88.992],
  ["M6", 133.300, 88.992],
  ["M6", 138.700, 88.992],
  ["M6", 144.100, 88.992],
  ["M6", 149.500, 88.992],
  ["M6", 3.700, 83.592],
  ["M6", 9.100, 83.592],
  ["M6", 14.500, 83.592],
  ["M6", 19.900, 83.592],
  ["M6", 25.300, 83.592],
  ["M6", 30.700, 83.592],
  ["M6", 36.100, 83.592],
  ["M6", 41.500, 83.592],
  ["M6", 46.900, 83.592],
  ["M6", 52.300, 83.592],
  ["M6", 57.700, 83.592],
  ["M6", 63.100, 83.592],
  ["M6", 68.500, 83.592],
  ["M6", 73.900, 83.592],
  ["M6", 79.300, 83.592],
  ["M6", 84.700, 83.592],
  ["M6", 90.100, 83.592],
  ["M6", 95.500, 83.592],
  ["M6", 100.900, 83.592],
  ["M6", 106.300, 83.592],
  ["M6", 111.700, 83.592],
  ["M6", 117.100, 83.592],
  ["M6", 122.500, 83.592],
  ["M6", 127.900, 83.592],
  ["M6", 133.300, 83.592],
  ["M6", 138.700, 83.592],
  ["M6", 144.100, 83.592],
  ["M6", 149.500, 83.592],
  ["M6", 3.700, 78.192],
  ["M6", 9.100, 78.192],
  ["M6", 14.500, 78.192],
  ["M6", 19.900, 78.192],
  ["M6", 25.300, 78.192],
  ["M6", 30.700, 78.192],
  ["M6", 36.100, 78.192],
  ["M6", 41.500, 78.192],
  ["M6", 46.900, 78.192],
  ["M6", 52.300, 78.192],
  ["M6", 57.700, 78.192],
  ["M6", 63.100, 78.192],
  ["M6", 68.500, 78.192],
  ["M6", 73.900, 78.192],
  ["M6", 79.300, 78.192],
  ["M6", 84.700, 78.192],
  ["M6", 90.100, 78.192],
  ["M6", 95.500, 78.192],
  ["M6", 100.900, 78.192],
  ["M6", 106.300, 78.192],
  ["M6", 111.700, 78.192],
  ["M6", 117.100, 78.192],
  ["M6", 122.500, 78.192],
  ["M6", 127.900, 78.192],
  ["M6", 133.300, 78.192],
  ["M6", 138.700, 78.192],
  ["M6", 144.100, 78.192],
  ["M6", 149.500, 78.192],
  ["M6", 3.700, 72.792],
  ["M6", 9.100, 72.792],
  ["M6", 14.500, 72.792],
  ["M6", 19.900, 72.792],
  ["M6", 25.300, 72.792],
  ["M6", 30.700, 72.792],
  ["M6", 36.100, 72.792],
  ["M6", 41.500, 72.792],
  ["M6", 46.900, 72.792],
  ["M6", 52.300, 72.792],
  ["M6", 57.700, 72.792],
  ["M6", 63.100, 72.792],
  ["M6", 68.500, 72.792],
  ["M6", 73.900, 72.792],
  ["M6", 79.300, 72.792],
  ["M6", 84.700, 72.792],
  ["M6", 90.100, 72.792],
  ["M6", 95.500, 72.792],
  ["M6", 100.900, 72.792],
  ["M6", 106.300, 72.792],
  ["M6", 111.700, 72.792],
  ["M6", 117.100, 72.792],
  ["M6", 122.500, 72.792],
  ["M6", 127.900, 72.792],
  ["M6", 133.300, 72.792],
  ["M6", 138.700, 72.792],
  ["M6", 144.100, 72.792],
  ["M6", 149.500, 72.792],
  ["M6", 3.700, 67.392],
  ["M6", 9.100, 67.392],
  ["M6", 14.500, 67.392],
  ["M6", 19.900, 67.392],
  ["M6", 25.300, 67.392],
  ["M6", 30.700, 67.392],
  ["M6", 36.100, 67.392],
  ["M6", 41.500, 67.392],
  ["M6", 46.900, 67.392],
  ["M6", 52.300, 67.392],
  ["M6", 57.700, 67.392],
  ["M6", 63.100, 67.392],
  ["M6", 68.500, 67.392],
  ["M6", 73.900, 67.392],
  ["M6", 79.300, 67.392],
  ["M6", 84.700, 67.392],
  ["M6", 90.100, 67.392],
  ["M6", 95.500, 67.392],
  ["M6", 100.900, 67.392],
  ["M6", 106.300, 67.392],
  ["M6", 111.700, 67.392],
  ["M6", 117.100, 67.392],
  ["M6", 122.500, 67.392],
  ["M6", 127.900, 67.392],
  ["M6", 133.300, 67.392],
  ["M6", 138.700, 67.392],
  ["M6", 144.100, 67.392],
  ["M6", 149.500, 67.392],
  ["M6", 3.700, 61.992],
  ["M6", 9.100, 61.992],
  ["M6", 14.500, 61.992],
  ["M6", 19.900, 61.992],
  ["M6", 25.300, 61.992],
  ["M6", 30.700, 61.992],
  ["M6", 36.100, 61.992],
  ["M6", 41.500, 61.992],
  ["M6", 46.900, 61.992],
  ["M6", 52.300, 61.992],
  ["M6", 57.700, 61.992],
  ["M6", 63.100, 61.992],
  ["M6", 68.500, 61.992],
  ["M6", 73.900, 61.992],
  ["M6", 79.300, 61.992],
  ["M6", 84.700, 61.992],
  ["M6", 90.100, 61.992],
  ["M6", 95.500, 61.992],
  ["M6", 100.900, 61.992],
  ["M6", 106.300, 61.992],
  ["M6", 111.700, 61.992],
  ["M6", 117.100, 61.992],
  ["M6", 122.500, 61.992],
  ["M6", 127.900, 61.992],
  ["M6", 133.300, 61.992],
  ["M6", 138.700, 61.992],
  ["M6", 144.100, 61.992],
  ["M6", 149.500, 61.992],
  ["M6", 3.700, 56.592],
  ["M6", 9.100, 56.592],
  ["M6", 14.500, 56.592],
  ["M6", 19.900, 56.592],
  ["M6", 25.300, 56.592],
  ["M6", 30.700, 56.592],
  ["M6", 36.100, 56.592],
  ["M6", 41.500, 56.592],
  ["M6", 46.900, 56.592],
  ["M6", 52.300, 56.592],
  ["M6", 57.700, 56.592],
  ["M6", 63.100, 56.592],
  ["M6", 68.500, 56.592],
  ["M6", 73.900, 56.592],
  ["M6", 79.300, 56.592],
  ["M6", 84.700, 56.592],
  ["M6", 90.100, 56.592],
  ["M6", 95.500, 56.592],
  ["M6", 100.900, 56.592],
  ["M6", 106.300, 56.592],
  ["M6", 111.700, 56.592],
  ["M6", 117.100, 56.592],
  ["M6", 122.500, 56.592],
  ["M6", 127.900, 56.592],
  ["M6", 133.300, 56.592],
  ["M6", 138.700, 56.592],
  ["M6", 144.100, 56.592],
  ["M6", 149.500, 56.592],
  ["M6", 3.700, 51.192],
  ["M6", 9.100, 51.192],
  ["M6", 14.500, 51.192],
  ["M6", 19.900, 51.192],
  ["M6", 25.300, 51.192],
  ["M6", 30.700, 51.192],
  ["M6", 36.100, 51.192],
  ["M6", 41.500, 51.192],
  ["M6", 46.900, 51.192],
  ["M6", 52.300, 51.192],
  ["M6", 57.700, 51.192],
  ["M6", 63.100, 51.192],
  ["M6", 68.500, 51.192],
  ["M6", 73.900, 51.192],
  ["M6", 79.300, 51.192],
  ["M6", 84.700, 51.192],
  ["M6", 90.100, 51.192],
  ["M6", 95.500, 51.192],
  ["M6", 100.900, 51.192],
  ["M6", 106.300, 51.192],
  ["M6", 111.700, 51.192],
  ["M6", 117.100, 51.192],
  ["M6", 122.500, 51.192],
  ["M6", 127.900, 51.192],
  ["M6", 133.300, 51.192],
  ["M6", 138.700, 51.192],
  ["M6", 144.100, 51.192],
  ["M6", 149.500, 51.192],
  ["M6", 3.700, 45.792],
  ["M6", 9.100, 45.792],
  ["M6", 14.500, 45.792],
  ["M6", 19.900, 45.792],
  ["M6", 25.300, 45.792],
  ["M6", 30.700, 45.792],
  ["M6", 36.100, 45.792],
  ["M6", 41.500, 45.792],
  ["M6", 46.900, 45.792],
  ["M6", 52.300, 45.792],
  ["M6", 57.700, 45.792],
  ["M6", 63.100, 45.792],
  ["M6", 68.500, 45.792],
  ["M6", 73.900, 45.792],
  ["M6", 79.300, 45.792],
  ["M6", 84.700, 45.792],
  ["M6", 90.100, 45.792],
  ["M6", 95.500, 45.792],
  ["M6", 100.900, 45.792],
  ["M6", 106.300, 45.792],
  ["M6", 111.700, 45.792],
  ["M6", 117.100, 45.792],
  ["M6", 122.500, 45.792],
  ["M6", 127.900, 45.792],
  ["M6", 133.300, 45.792],
  ["M6", 138.700, 45.792],
  ["M6", 144.100, 45.792],
  ["M6", 149.500, 45.792],
  ["M6", 3.700, 40.392],
  ["M6", 9.100, 40.392],
  ["M6", 14.500, 40.392],
  ["M6", 19.900, 40.392],
  ["M6", 25.300, 40.392],
  ["M6", 30.700, 40.392],
  ["M6", 36.100, 40.392],
  ["M6", 41.500, 40.392],
  ["M6", 46.900, 40.392],
  ["M6", 52.300, 40.392],
  ["M6", 57.700, 40.392],
  ["M6", 63.100, 40.392],
  ["M6", 68.500, 40.392],
  ["M6", 73.900, 40.392],
  ["M6", 79.300, 40.392],
  ["M6", 84.700, 40.392],
  ["M6", 90.100, 40.392],
  ["M6", 95.500, 40.392],
  ["M6", 100.900, 40.392],
  ["M6", 106.300, 40.392],
  ["M6", 111.700, 40.392],
  ["M6", 117.100, 40.392],
  ["M6", 122.500, 40.392],
  ["M6", 127.900, 40.392],
  ["M6", 133.300, 40.392],
  ["M6", 138.700, 40.392],
  ["M6", 144.100, 40.392],
  ["M6", 149.500, 40.392],
  ["M6", 3.700, 34.992],
  ["M6", 9.100, 34.992],
  ["M6", 14.500, 34.992],
  ["M6", 19.900, 34.992],
  ["M6", 25.300, 34.992],
  ["M6", 30.700, 34.992],
  ["M6", 36.100, 34.992],
  ["M6", 41.500, 34.992],
  ["M6", 46.900, 34.992],
  ["M6", 52.300, 34.992],
  ["M6", 57.700, 34.992],
  ["M6", 63.100, 34.992],
  ["M6", 68.500, 34.992],
  ["M6", 73.900, 34.992],
  ["M6", 79.300, 34.992],
  ["M6", 84.700, 34.992],
  ["M6", 90.100, 34.992],
  ["M6", 95.500, 34.992],
  ["M6", 100.900, 34.992],
  ["M6", 106.300, 34.992],
  ["M6", 111.700, 34.992],
  ["M6", 117.100, 34.992],
  ["M6", 122.500, 34.992],
  ["M6", 127.900, 34.992],
  ["M6", 133.300, 34.992],
  ["M6", 138.700, 34.992],
  ["M6", 144.100, 34.992],
  ["M6", 149.500, 34.992],
  ["M6", 3.700, 29.592],
  ["M6", 9.100, 29.592],
  ["M6", 14.500, 29.592],
  ["M6", 19.900, 29.592],
  ["M6", 25.300, 29.592],
  ["M6", 30.700, 29.592],
  ["M6", 36.100, 29.592],
  ["M6", 41.500, 29.592],
  ["M6", 46.900, 29.592],
  ["M6", 52.300, 29.592],
  ["M6", 57.700, 29.592],
  ["M6", 63.100, 29.592],
  ["M6", 68.500, 29.592],
  ["M6", 73.900, 29.592],
  ["M6", 79.300, 29.592],
  ["M6", 84.700, 29.592],
  ["M6", 90.100, 29.592],
  ["M6", 95.500, 29.592],
  ["M6", 100.900, 29.592],
  ["M6", 106.300, 29.592],
  ["M6", 111.700, 29.592],
  ["M6", 117.100, 29.592],
  ["M6", 122.500, 29.592],
  ["M6", 127.900, 29.592],
  ["M6", 133.300, 29.592],
  ["M6", 138.700, 29.592],
  ["M6", 144.100, 29.592],
  ["M6", 149.500, 29.592],
  ["M6", 3.700, 24.192],
  ["M6", 9.100, 24.192],
  ["M6", 14.500, 24.192],
  ["M6", 19.900, 24.192],
  ["M6", 25.300, 24.192],
  ["M6", 30.700, 24.192],
  ["M6", 36.100, 24.192],
  ["M6", 41.500, 24.192],
  ["M6", 46.900, 24.192],
  ["M6", 52.300, 24.192],
  ["M6", 57.700, 24.192],
  ["M6", 63.100, 24.192],
  ["M6", 68.500, 24.192],
  ["M6", 73.900, 24.192],
  ["M6", 79.300, 24.192],
  ["M6", 84.700, 24.192],
  ["M6", 90.100, 24.192],
  ["M6", 95.500, 24.192],
  ["M6", 100.900, 24.192],
  ["M6", 106.300, 24.192],
  ["M6", 111.700, 24.192],
  ["M6", 117.100, 24.192],
  ["M6", 122.500, 24.192],
  ["M6", 127.900, 24.192],
  ["M6", 133.300, 24.192],
  ["M6", 138.700, 24.192],
  ["M6", 144.100, 24.192],
  ["M6", 149.500, 24.192],
  ["M6", 3.700, 18.792],
  ["M6", 9.100, 18.792],
  ["M6", 14.500, 18.792],
  ["M6", 19.900, 18.792],
  ["M6", 25.300, 18.792],
  ["M6", 30.700, 18.792],
  ["M6", 36.100, 18.792],
  ["M6", 41.500, 18.792],
  ["M6", 46.900, 18.792],
  ["M6", 52.300, 18.792],
  ["M6", 57.700, 18.792],
  ["M6", 63.100, 18.792],
  ["M6", 68.500, 18.792],
  ["M6", 73.900, 18.792],
  ["M6", 79.300, 18.792],
  ["M6", 84.700, 18.792],
  ["M6", 90.100, 18.792],
  ["M6", 95.500, 18.792],
  ["M6", 100.900, 18.792],
  ["M6", 106.300, 18.792],
  ["M6", 111.700, 18.792],
  ["M6", 117.100, 18.792],
  ["M6", 122.500, 18.792],
  ["M6", 127.900, 18.792],
  ["M6", 133.300, 18.792],
  ["M6", 138.700, 18.792],
  ["M6", 144.100, 18.792],
  ["M6", 149.500, 18.792],
  ["M6", 3.700, 13.392],
  ["M6", 9.100, 13.392],
  ["M6", 14.500, 13.392],
  ["M6", 19.900, 13.392],
  ["M6", 25.300, 13.392],
  ["M6", 30.700, 13.392],
  ["M6", 36.100, 13.392],
  ["M6", 41.500, 13.392],
  ["M6", 46.900, 13.392],
  ["M6", 52.300, 13.392],
  ["M6", 57.700, 13.392],
  ["M6", 63.100, 13.392],
  ["M6", 68.500, 13.392],
  ["M6", 73.900, 13.392],
  ["M6", 79.300, 13.392],
  ["M6", 84.700, 13.392],
  ["M6", 90.100, 13.392],
  ["M6", 95.500, 13.392],
  ["M6", 100.900, 13.392],
  ["M6", 106.300, 13.392],
  ["M6", 111.700, 13.392],
  ["M6", 117.100, 13.392],
  ["M6", 122.500, 13.392],
  ["M6", 127.900, 13.392],
  ["M6", 133.300, 13.392],
  ["M6", 138.700, 13.392],
  ["M6", 144.100, 13.392],
  ["M6", 149.500, 13.392],
  ["M6", 3.700, 7.992],
  ["M6", 9.100, 7.992],
  ["M6", 14.500, 7.992],
  ["M6", 19.900, 7.992],
  ["M6", 25.300, 7.992],
  ["M6", 30.700, 7.992],
  ["M6", 36.100, 7.992],
  ["M6", 41.500, 7.992],
  ["M6", 46.900, 7.992],
  ["M6", 52.300, 7.992],
  ["M6", 57.700, 7.992],
  ["M6", 63.100, 7.992],
  ["M6", 68.500, 7.992],
  ["M6", 73.900, 7.992],
  ["M6", 79.300, 7.992],
  ["M6", 84.700, 7.992],
  ["M6", 90.100, 7.992],
  ["M6", 95.500, 7.992],
  ["M6", 100.900, 7.992],
  ["M6", 106.300, 7.992],
  ["M6", 111.700, 7.992],
  ["M6", 117.100, 7.992],
  ["M6", 122.500, 7.992],
  ["M6", 127.900, 7.992],
  ["M6", 133.300, 7.992],
  ["M6", 138.700, 7.992],
  ["M6", 144.100, 7.992],
  ["M6", 149.500, 7.992],
  ["M6", 3.700, 2.592],
  ["M6", 9.100, 2.592],
  ["M6", 14.500, 2.592],
  ["M6", 19.900, 2.592],
  ["M6", 25.300, 2.592],
  ["M6", 30.700, 2.592],
  ["M6", 36.100, 2.592],
  ["M6", 41.500, 2.592],
  ["M6", 46.900, 2.592],
  ["M6", 52.300, 2.592],
  ["M6", 57.700, 2.592],
  ["M6", 63.100, 2.592],
  ["M6", 68.500, 2.592],
  ["M6", 73.900, 2.592],
  ["M6", 79.300, 2.592],
  ["M6", 84.700, 2.592],
  ["M6", 90.100, 2.592],
  ["M6", 95.500, 2.592],
  ["M6", 100.900, 2.592],
  ["M6", 106.300, 2.592],
  ["M6", 111.700, 2.592],
  ["M6", 117.100, 2.592],
  ["M6", 122.500, 2.592],
  ["M6", 127.900, 2.592],
  ["M6", 133.300, 2.592],
  ["M6", 138.700, 2.592],
  ["M6", 144.100, 2.592],
  ["M6", 149.500, 2.592]
]
