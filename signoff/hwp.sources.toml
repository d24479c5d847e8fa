# Bump feed points on the M9 straps, written by flow/bumps.tcl from the final grid
[power]
sources.VDD = [["M9", 32.780, 25.000], ["M9", 31.700, 25.000], ["M9", 30.620, 25.000], ["M9", 29.540, 25.000], ["M9", 28.460, 25.000], ["M9", 27.380, 25.000], ["M9", 26.300, 25.000], ["M9", 25.220, 25.000], ["M9", 24.140, 25.000], ["M9", 23.060, 25.000], ["M9", 21.980, 25.000], ["M9", 20.900, 25.000], ["M9", 19.820, 25.000], ["M9", 18.740, 25.000], ["M9", 17.660, 25.000], ["M9", 32.780, 125.000], ["M9", 31.700, 125.000], ["M9", 30.620, 125.000], ["M9", 29.540, 125.000], ["M9", 28.460, 125.000], ["M9", 27.380, 125.000], ["M9", 26.300, 125.000], ["M9", 25.220, 125.000], ["M9", 24.140, 125.000], ["M9", 23.060, 125.000], ["M9", 21.980, 125.000], ["M9", 20.900, 125.000], ["M9", 19.820, 125.000], ["M9", 18.740, 125.000], ["M9", 17.660, 125.000], ["M9", 82.460, 75.000], ["M9", 81.380, 75.000], ["M9", 80.300, 75.000], ["M9", 79.220, 75.000], ["M9", 78.140, 75.000], ["M9", 77.060, 75.000], ["M9", 75.980, 75.000], ["M9", 74.900, 75.000], ["M9", 73.820, 75.000], ["M9", 72.740, 75.000], ["M9", 71.660, 75.000], ["M9", 70.580, 75.000], ["M9", 69.500, 75.000], ["M9", 68.420, 75.000], ["M9", 67.340, 75.000], ["M9", 82.460, 175.000], ["M9", 81.380, 175.000], ["M9", 80.300, 175.000], ["M9", 79.220, 175.000], ["M9", 78.140, 175.000], ["M9", 77.060, 175.000], ["M9", 75.980, 175.000], ["M9", 74.900, 175.000], ["M9", 73.820, 175.000], ["M9", 72.740, 175.000], ["M9", 71.660, 175.000], ["M9", 70.580, 175.000], ["M9", 69.500, 175.000], ["M9", 68.420, 175.000], ["M9", 67.340, 175.000], ["M9", 132.140, 25.000], ["M9", 131.060, 25.000], ["M9", 129.980, 25.000], ["M9", 128.900, 25.000], ["M9", 127.820, 25.000], ["M9", 126.740, 25.000], ["M9", 125.660, 25.000], ["M9", 124.580, 25.000], ["M9", 123.500, 25.000], ["M9", 122.420, 25.000], ["M9", 121.340, 25.000], ["M9", 120.260, 25.000], ["M9", 119.180, 25.000], ["M9", 118.100, 25.000], ["M9", 117.020, 25.000], ["M9", 132.140, 125.000], ["M9", 131.060, 125.000], ["M9", 129.980, 125.000], ["M9", 128.900, 125.000], ["M9", 127.820, 125.000], ["M9", 126.740, 125.000], ["M9", 125.660, 125.000], ["M9", 124.580, 125.000], ["M9", 123.500, 125.000], ["M9", 122.420, 125.000], ["M9", 121.340, 125.000], ["M9", 120.260, 125.000], ["M9", 119.180, 125.000], ["M9", 118.100, 125.000], ["M9", 117.020, 125.000], ["M9", 175.340, 75.000], ["M9", 174.260, 75.000], ["M9", 173.180, 75.000], ["M9", 172.100, 75.000], ["M9", 171.020, 75.000], ["M9", 169.940, 75.000], ["M9", 168.860, 75.000], ["M9", 167.780, 75.000], ["M9", 182.900, 75.000], ["M9", 181.820, 75.000], ["M9", 180.740, 75.000], ["M9", 179.660, 75.000], ["M9", 178.580, 75.000], ["M9", 177.500, 75.000], ["M9", 176.420, 75.000], ["M9", 175.340, 175.000], ["M9", 174.260, 175.000], ["M9", 173.180, 175.000], ["M9", 172.100, 175.000], ["M9", 171.020, 175.000], ["M9", 169.940, 175.000], ["M9", 168.860, 175.000], ["M9", 167.780, 175.000], ["M9", 232.580, 25.000], ["M9", 231.500, 25.000], ["M9", 230.420, 25.000], ["M9", 229.340, 25.000], ["M9", 228.260, 25.000], ["M9", 227.180, 25.000], ["M9", 226.100, 25.000], ["M9", 225.020, 25.000], ["M9", 223.940, 25.000], ["M9", 222.860, 25.000], ["M9", 221.780, 25.000], ["M9", 220.700, 25.000], ["M9", 219.620, 25.000], ["M9", 218.540, 25.000], ["M9", 217.460, 25.000], ["M9", 282.260, 75.000], ["M9", 281.180, 75.000], ["M9", 280.100, 75.000], ["M9", 279.020, 75.000], ["M9", 277.940, 75.000], ["M9", 276.860, 75.000], ["M9", 275.780, 75.000], ["M9", 274.700, 75.000], ["M9", 273.620, 75.000], ["M9", 272.540, 75.000], ["M9", 271.460, 75.000], ["M9", 270.380, 75.000], ["M9", 269.300, 75.000], ["M9", 268.220, 75.000], ["M9", 267.140, 75.000], ["M9", 333.020, 25.000], ["M9", 331.940, 25.000], ["M9", 330.860, 25.000], ["M9", 329.780, 25.000], ["M9", 328.700, 25.000], ["M9", 327.620, 25.000], ["M9", 326.540, 25.000], ["M9", 325.460, 25.000], ["M9", 324.380, 25.000], ["M9", 323.300, 25.000], ["M9", 322.220, 25.000], ["M9", 321.140, 25.000], ["M9", 320.060, 25.000], ["M9", 318.980, 25.000], ["M9", 317.900, 25.000], ["M9", 316.820, 25.000]]
sources.VSS = [["M9", 32.240, 75.000], ["M9", 31.160, 75.000], ["M9", 30.080, 75.000], ["M9", 29.000, 75.000], ["M9", 27.920, 75.000], ["M9", 26.840, 75.000], ["M9", 25.760, 75.000], ["M9", 24.680, 75.000], ["M9", 23.600, 75.000], ["M9", 22.520, 75.000], ["M9", 21.440, 75.000], ["M9", 20.360, 75.000], ["M9", 19.280, 75.000], ["M9", 18.200, 75.000], ["M9", 17.120, 75.000], ["M9", 32.240, 175.000], ["M9", 31.160, 175.000], ["M9", 30.080, 175.000], ["M9", 29.000, 175.000], ["M9", 27.920, 175.000], ["M9", 26.840, 175.000], ["M9", 25.760, 175.000], ["M9", 24.680, 175.000], ["M9", 23.600, 175.000], ["M9", 22.520, 175.000], ["M9", 21.440, 175.000], ["M9", 20.360, 175.000], ["M9", 19.280, 175.000], ["M9", 18.200, 175.000], ["M9", 17.120, 175.000], ["M9", 83.000, 25.000], ["M9", 81.920, 25.000], ["M9", 80.840, 25.000], ["M9", 79.760, 25.000], ["M9", 78.680, 25.000], ["M9", 77.600, 25.000], ["M9", 76.520, 25.000], ["M9", 75.440, 25.000], ["M9", 74.360, 25.000], ["M9", 73.280, 25.000], ["M9", 72.200, 25.000], ["M9", 71.120, 25.000], ["M9", 70.040, 25.000], ["M9", 68.960, 25.000], ["M9", 67.880, 25.000], ["M9", 83.000, 125.000], ["M9", 81.920, 125.000], ["M9", 80.840, 125.000], ["M9", 79.760, 125.000], ["M9", 78.680, 125.000], ["M9", 77.600, 125.000], ["M9", 76.520, 125.000], ["M9", 75.440, 125.000], ["M9", 74.360, 125.000], ["M9", 73.280, 125.000], ["M9", 72.200, 125.000], ["M9", 71.120, 125.000], ["M9", 70.040, 125.000], ["M9", 68.960, 125.000], ["M9", 67.880, 125.000], ["M9", 132.680, 75.000], ["M9", 131.600, 75.000], ["M9", 130.520, 75.000], ["M9", 129.440, 75.000], ["M9", 128.360, 75.000], ["M9", 127.280, 75.000], ["M9", 126.200, 75.000], ["M9", 125.120, 75.000], ["M9", 124.040, 75.000], ["M9", 122.960, 75.000], ["M9", 121.880, 75.000], ["M9", 120.800, 75.000], ["M9", 119.720, 75.000], ["M9", 118.640, 75.000], ["M9", 117.560, 75.000], ["M9", 132.680, 175.000], ["M9", 131.600, 175.000], ["M9", 130.520, 175.000], ["M9", 129.440, 175.000], ["M9", 128.360, 175.000], ["M9", 127.280, 175.000], ["M9", 126.200, 175.000], ["M9", 125.120, 175.000], ["M9", 124.040, 175.000], ["M9", 122.960, 175.000], ["M9", 121.880, 175.000], ["M9", 120.800, 175.000], ["M9", 119.720, 175.000], ["M9", 118.640, 175.000], ["M9", 117.560, 175.000], ["M9", 174.800, 25.000], ["M9", 173.720, 25.000], ["M9", 172.640, 25.000], ["M9", 171.560, 25.000], ["M9", 170.480, 25.000], ["M9", 169.400, 25.000], ["M9", 168.320, 25.000], ["M9", 167.240, 25.000], ["M9", 182.360, 25.000], ["M9", 181.280, 25.000], ["M9", 180.200, 25.000], ["M9", 179.120, 25.000], ["M9", 178.040, 25.000], ["M9", 176.960, 25.000], ["M9", 175.880, 25.000], ["M9", 174.800, 125.000], ["M9", 173.720, 125.000], ["M9", 172.640, 125.000], ["M9", 171.560, 125.000], ["M9", 170.480, 125.000], ["M9", 169.400, 125.000], ["M9", 168.320, 125.000], ["M9", 167.240, 125.000], ["M9", 233.120, 75.000], ["M9", 232.040, 75.000], ["M9", 230.960, 75.000], ["M9", 229.880, 75.000], ["M9", 228.800, 75.000], ["M9", 227.720, 75.000], ["M9", 226.640, 75.000], ["M9", 225.560, 75.000], ["M9", 224.480, 75.000], ["M9", 223.400, 75.000], ["M9", 222.320, 75.000], ["M9", 221.240, 75.000], ["M9", 220.160, 75.000], ["M9", 219.080, 75.000], ["M9", 218.000, 75.000], ["M9", 216.920, 75.000], ["M9", 282.800, 25.000], ["M9", 281.720, 25.000], ["M9", 280.640, 25.000], ["M9", 279.560, 25.000], ["M9", 278.480, 25.000], ["M9", 277.400, 25.000], ["M9", 276.320, 25.000], ["M9", 275.240, 25.000], ["M9", 274.160, 25.000], ["M9", 273.080, 25.000], ["M9", 272.000, 25.000], ["M9", 270.920, 25.000], ["M9", 269.840, 25.000], ["M9", 268.760, 25.000], ["M9", 267.680, 25.000], ["M9", 332.480, 75.000], ["M9", 331.400, 75.000], ["M9", 330.320, 75.000], ["M9", 329.240, 75.000], ["M9", 328.160, 75.000], ["M9", 327.080, 75.000], ["M9", 326.000, 75.000], ["M9", 324.920, 75.000], ["M9", 323.840, 75.000], ["M9", 322.760, 75.000], ["M9", 321.680, 75.000], ["M9", 320.600, 75.000], ["M9", 319.520, 75.000], ["M9", 318.440, 75.000], ["M9", 317.360, 75.000]]
