# Bump feed points of icp_top, written by flow/top/pdn.tcl
[power]
sources.VDD = [
  ["M9", 14.540, 2.440],
  ["M9", 14.540, 6.440],
  ["M9", 14.540, 10.440],
  ["M9", 14.540, 14.440],
  ["M9", 14.540, 18.440],
  ["M9", 8.540, 2.440],
  ["M9", 8.540, 6.440],
  ["M9", 8.540, 10.440],
  ["M9", 8.540, 14.440],
  ["M9", 8.540, 18.440],
  ["M9", 2.540, 2.440],
  ["M9", 2.540, 6.440],
  ["M9", 2.540, 10.440],
  ["M9", 2.540, 14.440],
  ["M9", 2.540, 18.440],
  ["M9", 56.540, 2.440],
  ["M9", 56.540, 6.440],
  ["M9", 56.540, 10.440],
  ["M9", 56.540, 14.440],
  ["M9", 56.540, 18.440],
  ["M9", 50.540, 2.440],
  ["M9", 50.540, 6.440],
  ["M9", 50.540, 10.440],
  ["M9", 50.540, 14.440],
  ["M9", 50.540, 18.440],
  ["M9", 44.540, 2.440],
  ["M9", 44.540, 6.440],
  ["M9", 44.540, 10.440],
  ["M9", 44.540, 14.440],
  ["M9", 44.540, 18.440],
  ["M9", 92.540, 2.440],
  ["M9", 92.540, 6.440],
  ["M9", 92.540, 10.440],
  ["M9", 92.540, 14.440],
  ["M9", 92.540, 18.440],
  ["M9", 86.540, 2.440],
  ["M9", 86.540, 6.440],
  ["M9", 86.540, 10.440],
  ["M9", 86.540, 14.440],
  ["M9", 86.540, 18.440],
  ["M9", 134.540, 2.440],
  ["M9", 134.540, 6.440],
  ["M9", 134.540, 10.440],
  ["M9", 134.540, 14.440],
  ["M9", 134.540, 18.440],
  ["M9", 128.540, 2.440],
  ["M9", 128.540, 6.440],
  ["M9", 128.540, 10.440],
  ["M9", 128.540, 14.440],
  ["M9", 128.540, 18.440],
  ["M9", 122.540, 2.440],
  ["M9", 122.540, 6.440],
  ["M9", 122.540, 10.440],
  ["M9", 122.540, 14.440],
  ["M9", 122.540, 18.440],
  ["M9", 176.540, 2.440],
  ["M9", 176.540, 6.440],
  ["M9", 176.540, 10.440],
  ["M9", 176.540, 14.440],
  ["M9", 176.540, 18.440],
  ["M9", 170.540, 2.440],
  ["M9", 170.540, 6.440],
  ["M9", 170.540, 10.440],
  ["M9", 170.540, 14.440],
  ["M9", 170.540, 18.440],
  ["M9", 164.540, 2.440],
  ["M9", 164.540, 6.440],
  ["M9", 164.540, 10.440],
  ["M9", 164.540, 14.440],
  ["M9", 164.540, 18.440],
  ["M9", 212.540, 2.440],
  ["M9", 212.540, 6.440],
  ["M9", 212.540, 10.440],
  ["M9", 212.540, 14.440],
  ["M9", 212.540, 18.440],
  ["M9", 206.540, 2.440],
  ["M9", 206.540, 6.440],
  ["M9", 206.540, 10.440],
  ["M9", 206.540, 14.440],
  ["M9", 206.540, 18.440],
  ["M9", 254.540, 2.440],
  ["M9", 254.540, 6.440],
  ["M9", 254.540, 10.440],
  ["M9", 254.540, 14.440],
  ["M9", 254.540, 18.440],
  ["M9", 248.540, 2.440],
  ["M9", 248.540, 6.440],
  ["M9", 248.540, 10.440],
  ["M9", 248.540, 14.440],
  ["M9", 248.540, 18.440],
  ["M9", 242.540, 2.440],
  ["M9", 242.540, 6.440],
  ["M9", 242.540, 10.440],
  ["M9", 242.540, 14.440],
  ["M9", 242.540, 18.440],
  ["M9", 296.540, 2.440],
  ["M9", 296.540, 6.440],
  ["M9", 296.540, 10.440],
  ["M9", 296.540, 14.440],
  ["M9", 296.540, 18.440],
  ["M9", 290.540, 2.440],
  ["M9", 290.540, 6.440],
  ["M9", 290.540, 10.440],
  ["M9", 290.540, 14.440],
  ["M9", 290.540, 18.440],
  ["M9", 284.540, 2.440],
  ["M9", 284.540, 6.440],
  ["M9", 284.540, 10.440],
  ["M9", 284.540, 14.440],
  ["M9", 284.540, 18.440],
  ["M9", 332.540, 2.440],
  ["M9", 332.540, 6.440],
  ["M9", 332.540, 10.440],
  ["M9", 332.540, 14.440],
  ["M9", 332.540, 18.440],
  ["M9", 326.540, 2.440],
  ["M9", 326.540, 6.440],
  ["M9", 326.540, 10.440],
  ["M9", 326.540, 14.440],
  ["M9", 326.540, 18.440],
  ["M9", 374.540, 2.440],
  ["M9", 374.540, 6.440],
  ["M9", 374.540, 10.440],
  ["M9", 374.540, 14.440],
  ["M9", 374.540, 18.440],
  ["M9", 368.540, 2.440],
  ["M9", 368.540, 6.440],
  ["M9", 368.540, 10.440],
  ["M9", 368.540, 14.440],
  ["M9", 368.540, 18.440],
  ["M9", 362.540, 2.440],
  ["M9", 362.540, 6.440],
  ["M9", 362.540, 10.440],
  ["M9", 362.540, 14.440],
  ["M9", 362.540, 18.440],
  ["M9", 416.540, 2.440],
  ["M9", 416.540, 6.440],
  ["M9", 416.540, 10.440],
  ["M9", 416.540, 14.440],
  ["M9", 416.540, 18.440],
  ["M9", 410.540, 2.440],
  ["M9", 410.540, 6.440],
  ["M9", 410.540, 10.440],
  ["M9", 410.540, 14.440],
  ["M9", 410.540, 18.440],
  ["M9", 404.540, 2.440],
  ["M9", 404.540, 6.440],
  ["M9", 404.540, 10.440],
  ["M9", 404.540, 14.440],
  ["M9", 404.540, 18.440],
  ["M9", 14.540, 42.440],
  ["M9", 14.540, 46.440],
  ["M9", 14.540, 50.440],
  ["M9", 14.540, 54.440],
  ["M9", 14.540, 58.440],
  ["M9", 8.540, 42.440],
  ["M9", 8.540, 46.440],
  ["M9", 8.540, 50.440],
  ["M9", 8.540, 54.440],
  ["M9", 8.540, 58.440],
  ["M9", 2.540, 42.440],
  ["M9", 2.540, 46.440],
  ["M9", 2.540, 50.440],
  ["M9", 2.540, 54.440],
  ["M9", 2.540, 58.440],
  ["M9", 56.540, 42.440],
  ["M9", 56.540, 46.440],
  ["M9", 56.540, 50.440],
  ["M9", 56.540, 54.440],
  ["M9", 56.540, 58.440],
  ["M9", 50.540, 42.440],
  ["M9", 50.540, 46.440],
  ["M9", 50.540, 50.440],
  ["M9", 50.540, 54.440],
  ["M9", 50.540, 58.440],
  ["M9", 44.540, 42.440],
  ["M9", 44.540, 46.440],
  ["M9", 44.540, 50.440],
  ["M9", 44.540, 54.440],
  ["M9", 44.540, 58.440],
  ["M9", 92.540, 42.440],
  ["M9", 92.540, 46.440],
  ["M9", 92.540, 50.440],
  ["M9", 92.540, 54.440],
  ["M9", 92.540, 58.440],
  ["M9", 86.540, 42.440],
  ["M9", 86.540, 46.440],
  ["M9", 86.540, 50.440],
  ["M9", 86.540, 54.440],
  ["M9", 86.540, 58.440],
  ["M9", 134.540, 42.440],
  ["M9", 134.540, 46.440],
  ["M9", 134.540, 50.440],
  ["M9", 134.540, 54.440],
  ["M9", 134.540, 58.440],
  ["M9", 128.540, 42.440],
  ["M9", 128.540, 46.440],
  ["M9", 128.540, 50.440],
  ["M9", 128.540, 54.440],
  ["M9", 128.540, 58.440],
  ["M9", 122.540, 42.440],
  ["M9", 122.540, 46.440],
  ["M9", 122.540, 50.440],
  ["M9", 122.540, 54.440],
  ["M9", 122.540, 58.440],
  ["M9", 176.540, 42.440],
  ["M9", 176.540, 46.440],
  ["M9", 176.540, 50.440],
  ["M9", 176.540, 54.440],
  ["M9", 176.540, 58.440],
  ["M9", 170.540, 42.440],
  ["M9", 170.540, 46.440],
  ["M9", 170.540, 50.440],
  ["M9", 170.540, 54.440],
  ["M9", 170.540, 58.440],
  ["M9", 164.540, 42.440],
  ["M9", 164.540, 46.440],
  ["M9", 164.540, 50.440],
  ["M9", 164.540, 54.440],
  ["M9", 164.540, 58.440],
  ["M9", 212.540, 42.440],
  ["M9", 212.540, 46.440],
  ["M9", 212.540, 50.440],
  ["M9", 212.540, 54.440],
  ["M9", 212.540, 58.440],
  ["M9", 206.540, 42.440],
  ["M9", 206.540, 46.440],
  ["M9", 206.540, 50.440],
  ["M9", 206.540, 54.440],
  ["M9", 206.540, 58.440],
  ["M9", 254.540, 42.440],
  ["M9", 254.540, 46.440],
  ["M9", 254.540, 50.440],
  ["M9", 254.540, 54.440],
  ["M9", 254.540, 58.440],
  ["M9", 248.540, 42.440],
  ["M9", 248.540, 46.440],
  ["M9", 248.540, 50.440],
  ["M9", 248.540, 54.440],
  ["M9", 248.540, 58.440],
  ["M9", 242.540, 42.440],
  ["M9", 242.540, 46.440],
  ["M9", 242.540, 50.440],
  ["M9", 242.540, 54.440],
  ["M9", 242.540, 58.440],
  ["M9", 296.540, 42.440],
  ["M9", 296.540, 46.440],
  ["M9", 296.540, 50.440],
  ["M9", 296.540, 54.440],
  ["M9", 296.540, 58.440],
  ["M9", 290.540, 42.440],
  ["M9", 290.540, 46.440],
  ["M9", 290.540, 50.440],
  ["M9", 290.540, 54.440],
  ["M9", 290.540, 58.440],
  ["M9", 284.540, 42.440],
  ["M9", 284.540, 46.440],
  ["M9", 284.540, 50.440],
  ["M9", 284.540, 54.440],
  ["M9", 284.540, 58.440],
  ["M9", 332.540, 42.440],
  ["M9", 332.540, 46.440],
  ["M9", 332.540, 50.440],
  ["M9", 332.540, 54.440],
  ["M9", 332.540, 58.440],
  ["M9", 326.540, 42.440],
  ["M9", 326.540, 46.440],
  ["M9", 326.540, 50.440],
  ["M9", 326.540, 54.440],
  ["M9", 326.540, 58.440],
  ["M9", 374.540, 42.440],
  ["M9", 374.540, 46.440],
  ["M9", 374.540, 50.440],
  ["M9", 374.540, 54.440],
  ["M9", 374.540, 58.440],
  ["M9", 368.540, 42.440],
  ["M9", 368.540, 46.440],
  ["M9", 368.540, 50.440],
  ["M9", 368.540, 54.440],
  ["M9", 368.540, 58.440],
  ["M9", 362.540, 42.440],
  ["M9", 362.540, 46.440],
  ["M9", 362.540, 50.440],
  ["M9", 362.540, 54.440],
  ["M9", 362.540, 58.440],
  ["M9", 416.540, 42.440],
  ["M9", 416.540, 46.440],
  ["M9", 416.540, 50.440],
  ["M9", 416.540, 54.440],
  ["M9", 416.540, 58.440],
  ["M9", 410.540, 42.440],
  ["M9", 410.540, 46.440],
  ["M9", 410.540, 50.440],
  ["M9", 410.540, 54.440],
  ["M9", 410.540, 58.440],
  ["M9", 404.540, 42.440],
  ["M9", 404.540, 46.440],
  ["M9", 404.540, 50.440],
  ["M9", 404.540, 54.440],
  ["M9", 404.540, 58.440],
  ["M9", 14.540, 82.440],
  ["M9", 14.540, 86.440],
  ["M9", 14.540, 90.440],
  ["M9", 14.540, 94.440],
  ["M9", 14.540, 98.440],
  ["M9", 8.540, 82.440],
  ["M9", 8.540, 86.440],
  ["M9", 8.540, 90.440],
  ["M9", 8.540, 94.440],
  ["M9", 8.540, 98.440],
  ["M9", 2.540, 82.440],
  ["M9", 2.540, 86.440],
  ["M9", 2.540, 90.440],
  ["M9", 2.540, 94.440],
  ["M9", 2.540, 98.440],
  ["M9", 56.540, 82.440],
  ["M9", 56.540, 86.440],
  ["M9", 56.540, 90.440],
  ["M9", 56.540, 94.440],
  ["M9", 56.540, 98.440],
  ["M9", 50.540, 82.440],
  ["M9", 50.540, 86.440],
  ["M9", 50.540, 90.440],
  ["M9", 50.540, 94.440],
  ["M9", 50.540, 98.440],
  ["M9", 44.540, 82.440],
  ["M9", 44.540, 86.440],
  ["M9", 44.540, 90.440],
  ["M9", 44.540, 94.440],
  ["M9", 44.540, 98.440],
  ["M9", 92.540, 82.440],
  ["M9", 92.540, 86.440],
  ["M9", 92.540, 90.440],
  ["M9", 92.540, 94.440],
  ["M9", 92.540, 98.440],
  ["M9", 86.540, 82.440],
  ["M9", 86.540, 86.440],
  ["M9", 86.540, 90.440],
  ["M9", 86.540, 94.440],
  ["M9", 86.540, 98.440],
  ["M9", 134.540, 82.440],
  ["M9", 134.540, 86.440],
  ["M9", 134.540, 90.440],
  ["M9", 134.540, 94.440],
  ["M9", 134.540, 98.440],
  ["M9", 128.540, 82.440],
  ["M9", 128.540, 86.440],
  ["M9", 128.540, 90.440],
  ["M9", 128.540, 94.440],
  ["M9", 128.540, 98.440],
  ["M9", 122.540, 82.440],
  ["M9", 122.540, 86.440],
  ["M9", 122.540, 90.440],
  ["M9", 122.540, 94.440],
  ["M9", 122.540, 98.440],
  ["M9", 176.540, 82.440],
  ["M9", 176.540, 86.440],
  ["M9", 176.540, 90.440],
  ["M9", 176.540, 94.440],
  ["M9", 176.540, 98.440],
  ["M9", 170.540, 82.440],
  ["M9", 170.540, 86.440],
  ["M9", 170.540, 90.440],
  ["M9", 170.540, 94.440],
  ["M9", 170.540, 98.440],
  ["M9", 164.540, 82.440],
  ["M9", 164.540, 86.440],
  ["M9", 164.540, 90.440],
  ["M9", 164.540, 94.440],
  ["M9", 164.540, 98.440],
  ["M9", 212.540, 82.440],
  ["M9", 212.540, 86.440],
  ["M9", 212.540, 90.440],
  ["M9", 212.540, 94.440],
  ["M9", 212.540, 98.440],
  ["M9", 206.540, 82.440],
  ["M9", 206.540, 86.440],
  ["M9", 206.540, 90.440],
  ["M9", 206.540, 94.440],
  ["M9", 206.540, 98.440],
  ["M9", 254.540, 82.440],
  ["M9", 254.540, 86.440],
  ["M9", 254.540, 90.440],
  ["M9", 254.540, 94.440],
  ["M9", 254.540, 98.440],
  ["M9", 248.540, 82.440],
  ["M9", 248.540, 86.440],
  ["M9", 248.540, 90.440],
  ["M9", 248.540, 94.440],
  ["M9", 248.540, 98.440],
  ["M9", 242.540, 82.440],
  ["M9", 242.540, 86.440],
  ["M9", 242.540, 90.440],
  ["M9", 242.540, 94.440],
  ["M9", 242.540, 98.440],
  ["M9", 296.540, 82.440],
  ["M9", 296.540, 86.440],
  ["M9", 296.540, 90.440],
  ["M9", 296.540, 94.440],
  ["M9", 296.540, 98.440],
  ["M9", 290.540, 82.440],
  ["M9", 290.540, 86.440],
  ["M9", 290.540, 90.440],
  ["M9", 290.540, 94.440],
  ["M9", 290.540, 98.440],
  ["M9", 284.540, 82.440],
  ["M9", 284.540, 86.440],
  ["M9", 284.540, 90.440],
  ["M9", 284.540, 94.440],
  ["M9", 284.540, 98.440],
  ["M9", 332.540, 82.440],
  ["M9", 332.540, 86.440],
  ["M9", 332.540, 90.440],
  ["M9", 332.540, 94.440],
  ["M9", 332.540, 98.440],
  ["M9", 326.540, 82.440],
  ["M9", 326.540, 86.440],
  ["M9", 326.540, 90.440],
  ["M9", 326.540, 94.440],
  ["M9", 326.540, 98.440],
  ["M9", 374.540, 62.460],
  ["M9", 374.540, 66.460],
  ["M9", 374.540, 70.460],
  ["M9", 374.540, 74.460],
  ["M9", 368.540, 62.460],
  ["M9", 368.540, 66.460],
  ["M9", 368.540, 70.460],
  ["M9", 368.540, 74.460],
  ["M9", 362.540, 62.460],
  ["M9", 362.540, 66.460],
  ["M9", 362.540, 70.460],
  ["M9", 362.540, 74.460],
  ["M9", 416.540, 62.460],
  ["M9", 416.540, 66.460],
  ["M9", 416.540, 70.460],
  ["M9", 416.540, 74.460],
  ["M9", 410.540, 62.460],
  ["M9", 410.540, 66.460],
  ["M9", 410.540, 70.460],
  ["M9", 410.540, 74.460],
  ["M9", 404.540, 62.460],
  ["M9", 404.540, 66.460],
  ["M9", 404.540, 70.460],
  ["M9", 404.540, 74.460],
  ["M9", 14.540, 122.440],
  ["M9", 14.540, 126.440],
  ["M9", 14.540, 130.440],
  ["M9", 14.540, 134.440],
  ["M9", 14.540, 138.440],
  ["M9", 8.540, 122.440],
  ["M9", 8.540, 126.440],
  ["M9", 8.540, 130.440],
  ["M9", 8.540, 134.440],
  ["M9", 8.540, 138.440],
  ["M9", 2.540, 122.440],
  ["M9", 2.540, 126.440],
  ["M9", 2.540, 130.440],
  ["M9", 2.540, 134.440],
  ["M9", 2.540, 138.440],
  ["M9", 56.540, 122.440],
  ["M9", 56.540, 126.440],
  ["M9", 56.540, 130.440],
  ["M9", 56.540, 134.440],
  ["M9", 56.540, 138.440],
  ["M9", 50.540, 122.440],
  ["M9", 50.540, 126.440],
  ["M9", 50.540, 130.440],
  ["M9", 50.540, 134.440],
  ["M9", 50.540, 138.440],
  ["M9", 44.540, 122.440],
  ["M9", 44.540, 126.440],
  ["M9", 44.540, 130.440],
  ["M9", 44.540, 134.440],
  ["M9", 44.540, 138.440],
  ["M9", 92.540, 122.440],
  ["M9", 92.540, 126.440],
  ["M9", 92.540, 130.440],
  ["M9", 92.540, 134.440],
  ["M9", 92.540, 138.440],
  ["M9", 86.540, 122.440],
  ["M9", 86.540, 126.440],
  ["M9", 86.540, 130.440],
  ["M9", 86.540, 134.440],
  ["M9", 86.540, 138.440],
  ["M9", 134.540, 122.440],
  ["M9", 134.540, 126.440],
  ["M9", 134.540, 130.440],
  ["M9", 134.540, 134.440],
  ["M9", 134.540, 138.440],
  ["M9", 128.540, 122.440],
  ["M9", 128.540, 126.440],
  ["M9", 128.540, 130.440],
  ["M9", 128.540, 134.440],
  ["M9", 128.540, 138.440],
  ["M9", 122.540, 122.440],
  ["M9", 122.540, 126.440],
  ["M9", 122.540, 130.440],
  ["M9", 122.540, 134.440],
  ["M9", 122.540, 138.440],
  ["M9", 176.540, 122.440],
  ["M9", 176.540, 126.440],
  ["M9", 176.540, 130.440],
  ["M9", 176.540, 134.440],
  ["M9", 176.540, 138.440],
  ["M9", 170.540, 122.440],
  ["M9", 170.540, 126.440],
  ["M9", 170.540, 130.440],
  ["M9", 170.540, 134.440],
  ["M9", 170.540, 138.440],
  ["M9", 164.540, 122.440],
  ["M9", 164.540, 126.440],
  ["M9", 164.540, 130.440],
  ["M9", 164.540, 134.440],
  ["M9", 164.540, 138.440],
  ["M9", 212.540, 122.440],
  ["M9", 212.540, 126.440],
  ["M9", 212.540, 130.440],
  ["M9", 212.540, 134.440],
  ["M9", 212.540, 138.440],
  ["M9", 206.540, 122.440],
  ["M9", 206.540, 126.440],
  ["M9", 206.540, 130.440],
  ["M9", 206.540, 134.440],
  ["M9", 206.540, 138.440],
  ["M9", 254.540, 122.440],
  ["M9", 254.540, 126.440],
  ["M9", 254.540, 130.440],
  ["M9", 254.540, 134.440],
  ["M9", 254.540, 138.440],
  ["M9", 248.540, 122.440],
  ["M9", 248.540, 126.440],
  ["M9", 248.540, 130.440],
  ["M9", 248.540, 134.440],
  ["M9", 248.540, 138.440],
  ["M9", 242.540, 122.440],
  ["M9", 242.540, 126.440],
  ["M9", 242.540, 130.440],
  ["M9", 242.540, 134.440],
  ["M9", 242.540, 138.440],
  ["M9", 296.540, 122.440],
  ["M9", 296.540, 126.440],
  ["M9", 296.540, 130.440],
  ["M9", 296.540, 134.440],
  ["M9", 296.540, 138.440],
  ["M9", 290.540, 122.440],
  ["M9", 290.540, 126.440],
  ["M9", 290.540, 130.440],
  ["M9", 290.540, 134.440],
  ["M9", 290.540, 138.440],
  ["M9", 284.540, 122.440],
  ["M9", 284.540, 126.440],
  ["M9", 284.540, 130.440],
  ["M9", 284.540, 134.440],
  ["M9", 284.540, 138.440],
  ["M9", 332.540, 122.440],
  ["M9", 332.540, 126.440],
  ["M9", 332.540, 130.440],
  ["M9", 332.540, 134.440],
  ["M9", 332.540, 138.440],
  ["M9", 326.540, 122.440],
  ["M9", 326.540, 126.440],
  ["M9", 326.540, 130.440],
  ["M9", 326.540, 134.440],
  ["M9", 326.540, 138.440],
  ["M9", 374.540, 126.440],
  ["M9", 374.540, 130.440],
  ["M9", 374.540, 134.440],
  ["M9", 374.540, 138.440],
  ["M9", 368.540, 126.440],
  ["M9", 368.540, 130.440],
  ["M9", 368.540, 134.440],
  ["M9", 368.540, 138.440],
  ["M9", 362.540, 126.440],
  ["M9", 362.540, 130.440],
  ["M9", 362.540, 134.440],
  ["M9", 362.540, 138.440],
  ["M9", 416.540, 126.440],
  ["M9", 416.540, 130.440],
  ["M9", 416.540, 134.440],
  ["M9", 416.540, 138.440],
  ["M9", 410.540, 126.440],
  ["M9", 410.540, 130.440],
  ["M9", 410.540, 134.440],
  ["M9", 410.540, 138.440],
  ["M9", 404.540, 126.440],
  ["M9", 404.540, 130.440],
  ["M9", 404.540, 134.440],
  ["M9", 404.540, 138.440],
  ["M9", 14.540, 162.440],
  ["M9", 14.540, 166.440],
  ["M9", 14.540, 170.440],
  ["M9", 14.540, 174.440],
  ["M9", 14.540, 178.440],
  ["M9", 8.540, 162.440],
  ["M9", 8.540, 166.440],
  ["M9", 8.540, 170.440],
  ["M9", 8.540, 174.440],
  ["M9", 8.540, 178.440],
  ["M9", 2.540, 162.440],
  ["M9", 2.540, 166.440],
  ["M9", 2.540, 170.440],
  ["M9", 2.540, 174.440],
  ["M9", 2.540, 178.440],
  ["M9", 56.540, 162.440],
  ["M9", 56.540, 166.440],
  ["M9", 56.540, 170.440],
  ["M9", 56.540, 174.440],
  ["M9", 56.540, 178.440],
  ["M9", 50.540, 162.440],
  ["M9", 50.540, 166.440],
  ["M9", 50.540, 170.440],
  ["M9", 50.540, 174.440],
  ["M9", 50.540, 178.440],
  ["M9", 44.540, 162.440],
  ["M9", 44.540, 166.440],
  ["M9", 44.540, 170.440],
  ["M9", 44.540, 174.440],
  ["M9", 44.540, 178.440],
  ["M9", 92.540, 162.440],
  ["M9", 92.540, 166.440],
  ["M9", 92.540, 170.440],
  ["M9", 92.540, 174.440],
  ["M9", 92.540, 178.440],
  ["M9", 86.540, 162.440],
  ["M9", 86.540, 166.440],
  ["M9", 86.540, 170.440],
  ["M9", 86.540, 174.440],
  ["M9", 86.540, 178.440],
  ["M9", 134.540, 162.440],
  ["M9", 134.540, 166.440],
  ["M9", 134.540, 170.440],
  ["M9", 134.540, 174.440],
  ["M9", 134.540, 178.440],
  ["M9", 128.540, 162.440],
  ["M9", 128.540, 166.440],
  ["M9", 128.540, 170.440],
  ["M9", 128.540, 174.440],
  ["M9", 128.540, 178.440],
  ["M9", 122.540, 162.440],
  ["M9", 122.540, 166.440],
  ["M9", 122.540, 170.440],
  ["M9", 122.540, 174.440],
  ["M9", 122.540, 178.440],
  ["M9", 176.540, 162.440],
  ["M9", 176.540, 166.440],
  ["M9", 176.540, 170.440],
  ["M9", 176.540, 174.440],
  ["M9", 176.540, 178.440],
  ["M9", 170.540, 162.440],
  ["M9", 170.540, 166.440],
  ["M9", 170.540, 170.440],
  ["M9", 170.540, 174.440],
  ["M9", 170.540, 178.440],
  ["M9", 164.540, 162.440],
  ["M9", 164.540, 166.440],
  ["M9", 164.540, 170.440],
  ["M9", 164.540, 174.440],
  ["M9", 164.540, 178.440],
  ["M9", 212.540, 162.440],
  ["M9", 212.540, 166.440],
  ["M9", 212.540, 170.440],
  ["M9", 212.540, 174.440],
  ["M9", 212.540, 178.440],
  ["M9", 206.540, 162.440],
  ["M9", 206.540, 166.440],
  ["M9", 206.540, 170.440],
  ["M9", 206.540, 174.440],
  ["M9", 206.540, 178.440],
  ["M9", 254.540, 162.440],
  ["M9", 254.540, 166.440],
  ["M9", 254.540, 170.440],
  ["M9", 254.540, 174.440],
  ["M9", 254.540, 178.440],
  ["M9", 248.540, 162.440],
  ["M9", 248.540, 166.440],
  ["M9", 248.540, 170.440],
  ["M9", 248.540, 174.440],
  ["M9", 248.540, 178.440],
  ["M9", 242.540, 162.440],
  ["M9", 242.540, 166.440],
  ["M9", 242.540, 170.440],
  ["M9", 242.540, 174.440],
  ["M9", 242.540, 178.440],
  ["M9", 296.540, 162.440],
  ["M9", 296.540, 166.440],
  ["M9", 296.540, 170.440],
  ["M9", 296.540, 174.440],
  ["M9", 296.540, 178.440],
  ["M9", 290.540, 162.440],
  ["M9", 290.540, 166.440],
  ["M9", 290.540, 170.440],
  ["M9", 290.540, 174.440],
  ["M9", 290.540, 178.440],
  ["M9", 284.540, 162.440],
  ["M9", 284.540, 166.440],
  ["M9", 284.540, 170.440],
  ["M9", 284.540, 174.440],
  ["M9", 284.540, 178.440],
  ["M9", 332.540, 162.440],
  ["M9", 332.540, 166.440],
  ["M9", 332.540, 170.440],
  ["M9", 332.540, 174.440],
  ["M9", 332.540, 178.440],
  ["M9", 326.540, 162.440],
  ["M9", 326.540, 166.440],
  ["M9", 326.540, 170.440],
  ["M9", 326.540, 174.440],
  ["M9", 326.540, 178.440],
  ["M9", 374.540, 162.440],
  ["M9", 374.540, 166.440],
  ["M9", 374.540, 170.440],
  ["M9", 374.540, 174.440],
  ["M9", 374.540, 178.440],
  ["M9", 368.540, 162.440],
  ["M9", 368.540, 166.440],
  ["M9", 368.540, 170.440],
  ["M9", 368.540, 174.440],
  ["M9", 368.540, 178.440],
  ["M9", 362.540, 162.440],
  ["M9", 362.540, 166.440],
  ["M9", 362.540, 170.440],
  ["M9", 362.540, 174.440],
  ["M9", 362.540, 178.440],
  ["M9", 416.540, 162.440],
  ["M9", 416.540, 166.440],
  ["M9", 416.540, 170.440],
  ["M9", 416.540, 174.440],
  ["M9", 416.540, 178.440],
  ["M9", 410.540, 162.440],
  ["M9", 410.540, 166.440],
  ["M9", 410.540, 170.440],
  ["M9", 410.540, 174.440],
  ["M9", 410.540, 178.440],
  ["M9", 404.540, 162.440],
  ["M9", 404.540, 166.440],
  ["M9", 404.540, 170.440],
  ["M9", 404.540, 174.440],
  ["M9", 404.540, 178.440]
]
sources.VSS = [
  ["M9", 35.540, 22.440],
  ["M9", 35.540, 26.440],
  ["M9", 35.540, 30.440],
  ["M9", 35.540, 34.440],
  ["M9", 35.540, 38.440],
  ["M9", 29.540, 22.440],
  ["M9", 29.540, 26.440],
  ["M9", 29.540, 30.440],
  ["M9", 29.540, 34.440],
  ["M9", 29.540, 38.440],
  ["M9", 23.540, 22.440],
  ["M9", 23.540, 26.440],
  ["M9", 23.540, 30.440],
  ["M9", 23.540, 34.440],
  ["M9", 23.540, 38.440],
  ["M9", 71.540, 22.440],
  ["M9", 71.540, 26.440],
  ["M9", 71.540, 30.440],
  ["M9", 71.540, 34.440],
  ["M9", 71.540, 38.440],
  ["M9", 65.540, 22.440],
  ["M9", 65.540, 26.440],
  ["M9", 65.540, 30.440],
  ["M9", 65.540, 34.440],
  ["M9", 65.540, 38.440],
  ["M9", 113.540, 22.440],
  ["M9", 113.540, 26.440],
  ["M9", 113.540, 30.440],
  ["M9", 113.540, 34.440],
  ["M9", 113.540, 38.440],
  ["M9", 107.540, 22.440],
  ["M9", 107.540, 26.440],
  ["M9", 107.540, 30.440],
  ["M9", 107.540, 34.440],
  ["M9", 107.540, 38.440],
  ["M9", 101.540, 22.440],
  ["M9", 101.540, 26.440],
  ["M9", 101.540, 30.440],
  ["M9", 101.540, 34.440],
  ["M9", 101.540, 38.440],
  ["M9", 155.540, 22.440],
  ["M9", 155.540, 26.440],
  ["M9", 155.540, 30.440],
  ["M9", 155.540, 34.440],
  ["M9", 155.540, 38.440],
  ["M9", 149.540, 22.440],
  ["M9", 149.540, 26.440],
  ["M9", 149.540, 30.440],
  ["M9", 149.540, 34.440],
  ["M9", 149.540, 38.440],
  ["M9", 143.540, 22.440],
  ["M9", 143.540, 26.440],
  ["M9", 143.540, 30.440],
  ["M9", 143.540, 34.440],
  ["M9", 143.540, 38.440],
  ["M9", 191.540, 22.440],
  ["M9", 191.540, 26.440],
  ["M9", 191.540, 30.440],
  ["M9", 191.540, 34.440],
  ["M9", 191.540, 38.440],
  ["M9", 185.540, 22.440],
  ["M9", 185.540, 26.440],
  ["M9", 185.540, 30.440],
  ["M9", 185.540, 34.440],
  ["M9", 185.540, 38.440],
  ["M9", 233.540, 22.440],
  ["M9", 233.540, 26.440],
  ["M9", 233.540, 30.440],
  ["M9", 233.540, 34.440],
  ["M9", 233.540, 38.440],
  ["M9", 227.540, 22.440],
  ["M9", 227.540, 26.440],
  ["M9", 227.540, 30.440],
  ["M9", 227.540, 34.440],
  ["M9", 227.540, 38.440],
  ["M9", 221.540, 22.440],
  ["M9", 221.540, 26.440],
  ["M9", 221.540, 30.440],
  ["M9", 221.540, 34.440],
  ["M9", 221.540, 38.440],
  ["M9", 275.540, 22.440],
  ["M9", 275.540, 26.440],
  ["M9", 275.540, 30.440],
  ["M9", 275.540, 34.440],
  ["M9", 275.540, 38.440],
  ["M9", 269.540, 22.440],
  ["M9", 269.540, 26.440],
  ["M9", 269.540, 30.440],
  ["M9", 269.540, 34.440],
  ["M9", 269.540, 38.440],
  ["M9", 263.540, 22.440],
  ["M9", 263.540, 26.440],
  ["M9", 263.540, 30.440],
  ["M9", 263.540, 34.440],
  ["M9", 263.540, 38.440],
  ["M9", 311.540, 22.440],
  ["M9", 311.540, 26.440],
  ["M9", 311.540, 30.440],
  ["M9", 311.540, 34.440],
  ["M9", 311.540, 38.440],
  ["M9", 305.540, 22.440],
  ["M9", 305.540, 26.440],
  ["M9", 305.540, 30.440],
  ["M9", 305.540, 34.440],
  ["M9", 305.540, 38.440],
  ["M9", 353.540, 22.440],
  ["M9", 353.540, 26.440],
  ["M9", 353.540, 30.440],
  ["M9", 353.540, 34.440],
  ["M9", 353.540, 38.440],
  ["M9", 347.540, 22.440],
  ["M9", 347.540, 26.440],
  ["M9", 347.540, 30.440],
  ["M9", 347.540, 34.440],
  ["M9", 347.540, 38.440],
  ["M9", 341.540, 22.440],
  ["M9", 341.540, 26.440],
  ["M9", 341.540, 30.440],
  ["M9", 341.540, 34.440],
  ["M9", 341.540, 38.440],
  ["M9", 395.540, 22.440],
  ["M9", 395.540, 26.440],
  ["M9", 395.540, 30.440],
  ["M9", 395.540, 34.440],
  ["M9", 395.540, 38.440],
  ["M9", 389.540, 22.440],
  ["M9", 389.540, 26.440],
  ["M9", 389.540, 30.440],
  ["M9", 389.540, 34.440],
  ["M9", 389.540, 38.440],
  ["M9", 383.540, 22.440],
  ["M9", 383.540, 26.440],
  ["M9", 383.540, 30.440],
  ["M9", 383.540, 34.440],
  ["M9", 383.540, 38.440],
  ["M9", 437.456, 22.440],
  ["M9", 437.456, 26.440],
  ["M9", 437.456, 30.440],
  ["M9", 437.456, 34.440],
  ["M9", 437.456, 38.440],
  ["M9", 431.540, 22.440],
  ["M9", 431.540, 26.440],
  ["M9", 431.540, 30.440],
  ["M9", 431.540, 34.440],
  ["M9", 431.540, 38.440],
  ["M9", 425.540, 22.440],
  ["M9", 425.540, 26.440],
  ["M9", 425.540, 30.440],
  ["M9", 425.540, 34.440],
  ["M9", 425.540, 38.440],
  ["M9", 35.540, 62.440],
  ["M9", 35.540, 66.440],
  ["M9", 35.540, 70.440],
  ["M9", 35.540, 74.440],
  ["M9", 35.540, 78.440],
  ["M9", 29.540, 62.440],
  ["M9", 29.540, 66.440],
  ["M9", 29.540, 70.440],
  ["M9", 29.540, 74.440],
  ["M9", 29.540, 78.440],
  ["M9", 23.540, 62.440],
  ["M9", 23.540, 66.440],
  ["M9", 23.540, 70.440],
  ["M9", 23.540, 74.440],
  ["M9", 23.540, 78.440],
  ["M9", 71.540, 62.440],
  ["M9", 71.540, 66.440],
  ["M9", 71.540, 70.440],
  ["M9", 71.540, 74.440],
  ["M9", 71.540, 78.440],
  ["M9", 65.540, 62.440],
  ["M9", 65.540, 66.440],
  ["M9", 65.540, 70.440],
  ["M9", 65.540, 74.440],
  ["M9", 65.540, 78.440],
  ["M9", 113.540, 62.440],
  ["M9", 113.540, 66.440],
  ["M9", 113.540, 70.440],
  ["M9", 113.540, 74.440],
  ["M9", 113.540, 78.440],
  ["M9", 107.540, 62.440],
  ["M9", 107.540, 66.440],
  ["M9", 107.540, 70.440],
  ["M9", 107.540, 74.440],
  ["M9", 107.540, 78.440],
  ["M9", 101.540, 62.440],
  ["M9", 101.540, 66.440],
  ["M9", 101.540, 70.440],
  ["M9", 101.540, 74.440],
  ["M9", 101.540, 78.440],
  ["M9", 155.540, 62.440],
  ["M9", 155.540, 66.440],
  ["M9", 155.540, 70.440],
  ["M9", 155.540, 74.440],
  ["M9", 155.540, 78.440],
  ["M9", 149.540, 62.440],
  ["M9", 149.540, 66.440],
  ["M9", 149.540, 70.440],
  ["M9", 149.540, 74.440],
  ["M9", 149.540, 78.440],
  ["M9", 143.540, 62.440],
  ["M9", 143.540, 66.440],
  ["M9", 143.540, 70.440],
  ["M9", 143.540, 74.440],
  ["M9", 143.540, 78.440],
  ["M9", 191.540, 62.440],
  ["M9", 191.540, 66.440],
  ["M9", 191.540, 70.440],
  ["M9", 191.540, 74.440],
  ["M9", 191.540, 78.440],
  ["M9", 185.540, 62.440],
  ["M9", 185.540, 66.440],
  ["M9", 185.540, 70.440],
  ["M9", 185.540, 74.440],
  ["M9", 185.540, 78.440],
  ["M9", 233.540, 62.440],
  ["M9", 233.540, 66.440],
  ["M9", 233.540, 70.440],
  ["M9", 233.540, 74.440],
  ["M9", 233.540, 78.440],
  ["M9", 227.540, 62.440],
  ["M9", 227.540, 66.440],
  ["M9", 227.540, 70.440],
  ["M9", 227.540, 74.440],
  ["M9", 227.540, 78.440],
  ["M9", 221.540, 62.440],
  ["M9", 221.540, 66.440],
  ["M9", 221.540, 70.440],
  ["M9", 221.540, 74.440],
  ["M9", 221.540, 78.440],
  ["M9", 275.540, 62.440],
  ["M9", 275.540, 66.440],
  ["M9", 275.540, 70.440],
  ["M9", 275.540, 74.440],
  ["M9", 275.540, 78.440],
  ["M9", 269.540, 62.440],
  ["M9", 269.540, 66.440],
  ["M9", 269.540, 70.440],
  ["M9", 269.540, 74.440],
  ["M9", 269.540, 78.440],
  ["M9", 263.540, 62.440],
  ["M9", 263.540, 66.440],
  ["M9", 263.540, 70.440],
  ["M9", 263.540, 74.440],
  ["M9", 263.540, 78.440],
  ["M9", 311.540, 62.440],
  ["M9", 311.540, 66.440],
  ["M9", 311.540, 70.440],
  ["M9", 311.540, 74.440],
  ["M9", 311.540, 78.440],
  ["M9", 305.540, 62.440],
  ["M9", 305.540, 66.440],
  ["M9", 305.540, 70.440],
  ["M9", 305.540, 74.440],
  ["M9", 305.540, 78.440],
  ["M9", 353.540, 62.440],
  ["M9", 353.540, 66.440],
  ["M9", 353.540, 70.440],
  ["M9", 353.540, 74.440],
  ["M9", 347.540, 62.440],
  ["M9", 347.540, 66.440],
  ["M9", 347.540, 70.440],
  ["M9", 347.540, 74.440],
  ["M9", 347.540, 78.440],
  ["M9", 341.540, 62.440],
  ["M9", 341.540, 66.440],
  ["M9", 341.540, 70.440],
  ["M9", 341.540, 74.440],
  ["M9", 341.540, 78.440],
  ["M9", 395.540, 62.440],
  ["M9", 395.540, 66.440],
  ["M9", 395.540, 70.440],
  ["M9", 395.540, 74.440],
  ["M9", 389.540, 62.440],
  ["M9", 389.540, 66.440],
  ["M9", 389.540, 70.440],
  ["M9", 389.540, 74.440],
  ["M9", 383.540, 62.440],
  ["M9", 383.540, 66.440],
  ["M9", 383.540, 70.440],
  ["M9", 383.540, 74.440],
  ["M9", 437.456, 62.440],
  ["M9", 437.456, 66.440],
  ["M9", 437.456, 70.440],
  ["M9", 437.456, 74.440],
  ["M9", 431.540, 62.440],
  ["M9", 431.540, 66.440],
  ["M9", 431.540, 70.440],
  ["M9", 431.540, 74.440],
  ["M9", 425.540, 62.440],
  ["M9", 425.540, 66.440],
  ["M9", 425.540, 70.440],
  ["M9", 425.540, 74.440],
  ["M9", 35.540, 102.440],
  ["M9", 35.540, 106.440],
  ["M9", 35.540, 110.440],
  ["M9", 35.540, 114.440],
  ["M9", 35.540, 118.440],
  ["M9", 29.540, 102.440],
  ["M9", 29.540, 106.440],
  ["M9", 29.540, 110.440],
  ["M9", 29.540, 114.440],
  ["M9", 29.540, 118.440],
  ["M9", 23.540, 102.440],
  ["M9", 23.540, 106.440],
  ["M9", 23.540, 110.440],
  ["M9", 23.540, 114.440],
  ["M9", 23.540, 118.440],
  ["M9", 71.540, 102.440],
  ["M9", 71.540, 106.440],
  ["M9", 71.540, 110.440],
  ["M9", 71.540, 114.440],
  ["M9", 71.540, 118.440],
  ["M9", 65.540, 102.440],
  ["M9", 65.540, 106.440],
  ["M9", 65.540, 110.440],
  ["M9", 65.540, 114.440],
  ["M9", 65.540, 118.440],
  ["M9", 113.540, 102.440],
  ["M9", 113.540, 106.440],
  ["M9", 113.540, 110.440],
  ["M9", 113.540, 114.440],
  ["M9", 113.540, 118.440],
  ["M9", 107.540, 102.440],
  ["M9", 107.540, 106.440],
  ["M9", 107.540, 110.440],
  ["M9", 107.540, 114.440],
  ["M9", 107.540, 118.440],
  ["M9", 101.540, 102.440],
  ["M9", 101.540, 106.440],
  ["M9", 101.540, 110.440],
  ["M9", 101.540, 114.440],
  ["M9", 101.540, 118.440],
  ["M9", 155.540, 102.440],
  ["M9", 155.540, 106.440],
  ["M9", 155.540, 110.440],
  ["M9", 155.540, 114.440],
  ["M9", 155.540, 118.440],
  ["M9", 149.540, 102.440],
  ["M9", 149.540, 106.440],
  ["M9", 149.540, 110.440],
  ["M9", 149.540, 114.440],
  ["M9", 149.540, 118.440],
  ["M9", 143.540, 102.440],
  ["M9", 143.540, 106.440],
  ["M9", 143.540, 110.440],
  ["M9", 143.540, 114.440],
  ["M9", 143.540, 118.440],
  ["M9", 191.540, 102.440],
  ["M9", 191.540, 106.440],
  ["M9", 191.540, 110.440],
  ["M9", 191.540, 114.440],
  ["M9", 191.540, 118.440],
  ["M9", 185.540, 102.440],
  ["M9", 185.540, 106.440],
  ["M9", 185.540, 110.440],
  ["M9", 185.540, 114.440],
  ["M9", 185.540, 118.440],
  ["M9", 233.540, 102.440],
  ["M9", 233.540, 106.440],
  ["M9", 233.540, 110.440],
  ["M9", 233.540, 114.440],
  ["M9", 233.540, 118.440],
  ["M9", 227.540, 102.440],
  ["M9", 227.540, 106.440],
  ["M9", 227.540, 110.440],
  ["M9", 227.540, 114.440],
  ["M9", 227.540, 118.440],
  ["M9", 221.540, 102.440],
  ["M9", 221.540, 106.440],
  ["M9", 221.540, 110.440],
  ["M9", 221.540, 114.440],
  ["M9", 221.540, 118.440],
  ["M9", 275.540, 102.440],
  ["M9", 275.540, 106.440],
  ["M9", 275.540, 110.440],
  ["M9", 275.540, 114.440],
  ["M9", 275.540, 118.440],
  ["M9", 269.540, 102.440],
  ["M9", 269.540, 106.440],
  ["M9", 269.540, 110.440],
  ["M9", 269.540, 114.440],
  ["M9", 269.540, 118.440],
  ["M9", 263.540, 102.440],
  ["M9", 263.540, 106.440],
  ["M9", 263.540, 110.440],
  ["M9", 263.540, 114.440],
  ["M9", 263.540, 118.440],
  ["M9", 311.540, 102.440],
  ["M9", 311.540, 106.440],
  ["M9", 311.540, 110.440],
  ["M9", 311.540, 114.440],
  ["M9", 311.540, 118.440],
  ["M9", 305.540, 102.440],
  ["M9", 305.540, 106.440],
  ["M9", 305.540, 110.440],
  ["M9", 305.540, 114.440],
  ["M9", 305.540, 118.440],
  ["M9", 353.540, 126.420],
  ["M9", 353.540, 130.420],
  ["M9", 353.540, 134.420],
  ["M9", 353.540, 138.420],
  ["M9", 347.540, 122.420],
  ["M9", 347.540, 126.420],
  ["M9", 347.540, 130.420],
  ["M9", 347.540, 134.420],
  ["M9", 347.540, 138.420],
  ["M9", 341.540, 122.420],
  ["M9", 341.540, 126.420],
  ["M9", 341.540, 130.420],
  ["M9", 341.540, 134.420],
  ["M9", 341.540, 138.420],
  ["M9", 395.540, 126.420],
  ["M9", 395.540, 130.420],
  ["M9", 395.540, 134.420],
  ["M9", 395.540, 138.420],
  ["M9", 389.540, 126.420],
  ["M9", 389.540, 130.420],
  ["M9", 389.540, 134.420],
  ["M9", 389.540, 138.420],
  ["M9", 383.540, 126.420],
  ["M9", 383.540, 130.420],
  ["M9", 383.540, 134.420],
  ["M9", 383.540, 138.420],
  ["M9", 437.456, 126.420],
  ["M9", 437.456, 130.420],
  ["M9", 437.456, 134.420],
  ["M9", 437.456, 138.420],
  ["M9", 431.540, 126.420],
  ["M9", 431.540, 130.420],
  ["M9", 431.540, 134.420],
  ["M9", 431.540, 138.420],
  ["M9", 425.540, 126.420],
  ["M9", 425.540, 130.420],
  ["M9", 425.540, 134.420],
  ["M9", 425.540, 138.420],
  ["M9", 35.540, 142.440],
  ["M9", 35.540, 146.440],
  ["M9", 35.540, 150.440],
  ["M9", 35.540, 154.440],
  ["M9", 35.540, 158.440],
  ["M9", 29.540, 142.440],
  ["M9", 29.540, 146.440],
  ["M9", 29.540, 150.440],
  ["M9", 29.540, 154.440],
  ["M9", 29.540, 158.440],
  ["M9", 23.540, 142.440],
  ["M9", 23.540, 146.440],
  ["M9", 23.540, 150.440],
  ["M9", 23.540, 154.440],
  ["M9", 23.540, 158.440],
  ["M9", 71.540, 142.440],
  ["M9", 71.540, 146.440],
  ["M9", 71.540, 150.440],
  ["M9", 71.540, 154.440],
  ["M9", 71.540, 158.440],
  ["M9", 65.540, 142.440],
  ["M9", 65.540, 146.440],
  ["M9", 65.540, 150.440],
  ["M9", 65.540, 154.440],
  ["M9", 65.540, 158.440],
  ["M9", 113.540, 142.440],
  ["M9", 113.540, 146.440],
  ["M9", 113.540, 150.440],
  ["M9", 113.540, 154.440],
  ["M9", 113.540, 158.440],
  ["M9", 107.540, 142.440],
  ["M9", 107.540, 146.440],
  ["M9", 107.540, 150.440],
  ["M9", 107.540, 154.440],
  ["M9", 107.540, 158.440],
  ["M9", 101.540, 142.440],
  ["M9", 101.540, 146.440],
  ["M9", 101.540, 150.440],
  ["M9", 101.540, 154.440],
  ["M9", 101.540, 158.440],
  ["M9", 155.540, 142.440],
  ["M9", 155.540, 146.440],
  ["M9", 155.540, 150.440],
  ["M9", 155.540, 154.440],
  ["M9", 155.540, 158.440],
  ["M9", 149.540, 142.440],
  ["M9", 149.540, 146.440],
  ["M9", 149.540, 150.440],
  ["M9", 149.540, 154.440],
  ["M9", 149.540, 158.440],
  ["M9", 143.540, 142.440],
  ["M9", 143.540, 146.440],
  ["M9", 143.540, 150.440],
  ["M9", 143.540, 154.440],
  ["M9", 143.540, 158.440],
  ["M9", 191.540, 142.440],
  ["M9", 191.540, 146.440],
  ["M9", 191.540, 150.440],
  ["M9", 191.540, 154.440],
  ["M9", 191.540, 158.440],
  ["M9", 185.540, 142.440],
  ["M9", 185.540, 146.440],
  ["M9", 185.540, 150.440],
  ["M9", 185.540, 154.440],
  ["M9", 185.540, 158.440],
  ["M9", 233.540, 142.440],
  ["M9", 233.540, 146.440],
  ["M9", 233.540, 150.440],
  ["M9", 233.540, 154.440],
  ["M9", 233.540, 158.440],
  ["M9", 227.540, 142.440],
  ["M9", 227.540, 146.440],
  ["M9", 227.540, 150.440],
  ["M9", 227.540, 154.440],
  ["M9", 227.540, 158.440],
  ["M9", 221.540, 142.440],
  ["M9", 221.540, 146.440],
  ["M9", 221.540, 150.440],
  ["M9", 221.540, 154.440],
  ["M9", 221.540, 158.440],
  ["M9", 275.540, 142.440],
  ["M9", 275.540, 146.440],
  ["M9", 275.540, 150.440],
  ["M9", 275.540, 154.440],
  ["M9", 275.540, 158.440],
  ["M9", 269.540, 142.440],
  ["M9", 269.540, 146.440],
  ["M9", 269.540, 150.440],
  ["M9", 269.540, 154.440],
  ["M9", 269.540, 158.440],
  ["M9", 263.540, 142.440],
  ["M9", 263.540, 146.440],
  ["M9", 263.540, 150.440],
  ["M9", 263.540, 154.440],
  ["M9", 263.540, 158.440],
  ["M9", 311.540, 142.440],
  ["M9", 311.540, 146.440],
  ["M9", 311.540, 150.440],
  ["M9", 311.540, 154.440],
  ["M9", 311.540, 158.440],
  ["M9", 305.540, 142.440],
  ["M9", 305.540, 146.440],
  ["M9", 305.540, 150.440],
  ["M9", 305.540, 154.440],
  ["M9", 305.540, 158.440],
  ["M9", 353.540, 142.440],
  ["M9", 353.540, 146.440],
  ["M9", 353.540, 150.440],
  ["M9", 353.540, 154.440],
  ["M9", 353.540, 158.440],
  ["M9", 347.540, 142.440],
  ["M9", 347.540, 146.440],
  ["M9", 347.540, 150.440],
  ["M9", 347.540, 154.440],
  ["M9", 347.540, 158.440],
  ["M9", 341.540, 142.440],
  ["M9", 341.540, 146.440],
  ["M9", 341.540, 150.440],
  ["M9", 341.540, 154.440],
  ["M9", 341.540, 158.440],
  ["M9", 395.540, 142.440],
  ["M9", 395.540, 146.440],
  ["M9", 395.540, 150.440],
  ["M9", 395.540, 154.440],
  ["M9", 395.540, 158.440],
  ["M9", 389.540, 142.440],
  ["M9", 389.540, 146.440],
  ["M9", 389.540, 150.440],
  ["M9", 389.540, 154.440],
  ["M9", 389.540, 158.440],
  ["M9", 383.540, 142.440],
  ["M9", 383.540, 146.440],
  ["M9", 383.540, 150.440],
  ["M9", 383.540, 154.440],
  ["M9", 383.540, 158.440],
  ["M9", 437.456, 142.440],
  ["M9", 437.456, 146.440],
  ["M9", 437.456, 150.440],
  ["M9", 437.456, 154.440],
  ["M9", 437.456, 158.440],
  ["M9", 431.540, 142.440],
  ["M9", 431.540, 146.440],
  ["M9", 431.540, 150.440],
  ["M9", 431.540, 154.440],
  ["M9", 431.540, 158.440],
  ["M9", 425.540, 142.440],
  ["M9", 425.540, 146.440],
  ["M9", 425.540, 150.440],
  ["M9", 425.540, 154.440],
  ["M9", 425.540, 158.440],
  ["M9", 35.540, 182.440],
  ["M9", 35.540, 186.440],
  ["M9", 35.540, 190.440],
  ["M9", 35.540, 194.440],
  ["M9", 35.540, 198.440],
  ["M9", 29.540, 182.440],
  ["M9", 29.540, 186.440],
  ["M9", 29.540, 190.440],
  ["M9", 29.540, 194.440],
  ["M9", 29.540, 198.440],
  ["M9", 23.540, 182.440],
  ["M9", 23.540, 186.440],
  ["M9", 23.540, 190.440],
  ["M9", 23.540, 194.440],
  ["M9", 23.540, 198.440],
  ["M9", 71.540, 182.440],
  ["M9", 71.540, 186.440],
  ["M9", 71.540, 190.440],
  ["M9", 71.540, 194.440],
  ["M9", 71.540, 198.440],
  ["M9", 65.540, 182.440],
  ["M9", 65.540, 186.440],
  ["M9", 65.540, 190.440],
  ["M9", 65.540, 194.440],
  ["M9", 65.540, 198.440],
  ["M9", 113.540, 182.440],
  ["M9", 113.540, 186.440],
  ["M9", 113.540, 190.440],
  ["M9", 113.540, 194.440],
  ["M9", 113.540, 198.440],
  ["M9", 107.540, 182.440],
  ["M9", 107.540, 186.440],
  ["M9", 107.540, 190.440],
  ["M9", 107.540, 194.440],
  ["M9", 107.540, 198.440],
  ["M9", 101.540, 182.440],
  ["M9", 101.540, 186.440],
  ["M9", 101.540, 190.440],
  ["M9", 101.540, 194.440],
  ["M9", 101.540, 198.440],
  ["M9", 155.540, 182.440],
  ["M9", 155.540, 186.440],
  ["M9", 155.540, 190.440],
  ["M9", 155.540, 194.440],
  ["M9", 155.540, 198.440],
  ["M9", 149.540, 182.440],
  ["M9", 149.540, 186.440],
  ["M9", 149.540, 190.440],
  ["M9", 149.540, 194.440],
  ["M9", 149.540, 198.440],
  ["M9", 143.540, 182.440],
  ["M9", 143.540, 186.440],
  ["M9", 143.540, 190.440],
  ["M9", 143.540, 194.440],
  ["M9", 143.540, 198.440],
  ["M9", 191.540, 182.440],
  ["M9", 191.540, 186.440],
  ["M9", 191.540, 190.440],
  ["M9", 191.540, 194.440],
  ["M9", 191.540, 198.440],
  ["M9", 185.540, 182.440],
  ["M9", 185.540, 186.440],
  ["M9", 185.540, 190.440],
  ["M9", 185.540, 194.440],
  ["M9", 185.540, 198.440],
  ["M9", 233.540, 182.440],
  ["M9", 233.540, 186.440],
  ["M9", 233.540, 190.440],
  ["M9", 233.540, 194.440],
  ["M9", 233.540, 198.440],
  ["M9", 227.540, 182.440],
  ["M9", 227.540, 186.440],
  ["M9", 227.540, 190.440],
  ["M9", 227.540, 194.440],
  ["M9", 227.540, 198.440],
  ["M9", 221.540, 182.440],
  ["M9", 221.540, 186.440],
  ["M9", 221.540, 190.440],
  ["M9", 221.540, 194.440],
  ["M9", 221.540, 198.440],
  ["M9", 275.540, 182.440],
  ["M9", 275.540, 186.440],
  ["M9", 275.540, 190.440],
  ["M9", 275.540, 194.440],
  ["M9", 275.540, 198.440],
  ["M9", 269.540, 182.440],
  ["M9", 269.540, 186.440],
  ["M9", 269.540, 190.440],
  ["M9", 269.540, 194.440],
  ["M9", 269.540, 198.440],
  ["M9", 263.540, 182.440],
  ["M9", 263.540, 186.440],
  ["M9", 263.540, 190.440],
  ["M9", 263.540, 194.440],
  ["M9", 263.540, 198.440],
  ["M9", 311.540, 182.440],
  ["M9", 311.540, 186.440],
  ["M9", 311.540, 190.440],
  ["M9", 311.540, 194.440],
  ["M9", 311.540, 198.440],
  ["M9", 305.540, 182.440],
  ["M9", 305.540, 186.440],
  ["M9", 305.540, 190.440],
  ["M9", 305.540, 194.440],
  ["M9", 305.540, 198.440],
  ["M9", 353.540, 182.440],
  ["M9", 353.540, 186.440],
  ["M9", 353.540, 190.440],
  ["M9", 353.540, 194.440],
  ["M9", 353.540, 198.440],
  ["M9", 347.540, 182.440],
  ["M9", 347.540, 186.440],
  ["M9", 347.540, 190.440],
  ["M9", 347.540, 194.440],
  ["M9", 347.540, 198.440],
  ["M9", 341.540, 182.440],
  ["M9", 341.540, 186.440],
  ["M9", 341.540, 190.440],
  ["M9", 341.540, 194.440],
  ["M9", 341.540, 198.440],
  ["M9", 395.540, 182.440],
  ["M9", 395.540, 186.440],
  ["M9", 395.540, 190.440],
  ["M9", 395.540, 194.440],
  ["M9", 395.540, 198.440],
  ["M9", 389.540, 182.440],
  ["M9", 389.540, 186.440],
  ["M9", 389.540, 190.440],
  ["M9", 389.540, 194.440],
  ["M9", 389.540, 198.440],
  ["M9", 383.540, 182.440],
  ["M9", 383.540, 186.440],
  ["M9", 383.540, 190.440],
  ["M9", 383.540, 194.440],
  ["M9", 383.540, 198.440],
  ["M9", 437.456, 182.440],
  ["M9", 437.456, 186.440],
  ["M9", 437.456, 190.440],
  ["M9", 437.456, 194.440],
  ["M9", 437.456, 198.440],
  ["M9", 431.540, 182.440],
  ["M9", 431.540, 186.440],
  ["M9", 431.540, 190.440],
  ["M9", 431.540, 194.440],
  ["M9", 431.540, 198.440],
  ["M9", 425.540, 182.440],
  ["M9", 425.540, 186.440],
  ["M9", 425.540, 190.440],
  ["M9", 425.540, 194.440],
  ["M9", 425.540, 198.440]
]
