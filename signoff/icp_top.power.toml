# Bump feed points of icp_top, written by flow/top/pdn.tcl
[power]
sources.VDD = [
  ["M9", 14.540, 3.520],
  ["M9", 14.540, 7.520],
  ["M9", 14.540, 11.520],
  ["M9", 14.540, 15.520],
  ["M9", 14.540, 19.520],
  ["M9", 8.540, 3.520],
  ["M9", 8.540, 7.520],
  ["M9", 8.540, 11.520],
  ["M9", 8.540, 15.520],
  ["M9", 8.540, 19.520],
  ["M9", 56.540, 3.520],
  ["M9", 56.540, 7.520],
  ["M9", 56.540, 11.520],
  ["M9", 56.540, 15.520],
  ["M9", 56.540, 19.520],
  ["M9", 50.540, 3.520],
  ["M9", 50.540, 7.520],
  ["M9", 50.540, 11.520],
  ["M9", 50.540, 15.520],
  ["M9", 50.540, 19.520],
  ["M9", 44.540, 3.520],
  ["M9", 44.540, 7.520],
  ["M9", 44.540, 11.520],
  ["M9", 44.540, 15.520],
  ["M9", 44.540, 19.520],
  ["M9", 98.540, 3.520],
  ["M9", 98.540, 7.520],
  ["M9", 98.540, 11.520],
  ["M9", 98.540, 15.520],
  ["M9", 98.540, 19.520],
  ["M9", 92.540, 3.520],
  ["M9", 92.540, 7.520],
  ["M9", 92.540, 11.520],
  ["M9", 92.540, 15.520],
  ["M9", 92.540, 19.520],
  ["M9", 86.540, 3.520],
  ["M9", 86.540, 7.520],
  ["M9", 86.540, 11.520],
  ["M9", 86.540, 15.520],
  ["M9", 86.540, 19.520],
  ["M9", 134.540, 3.520],
  ["M9", 134.540, 7.520],
  ["M9", 134.540, 11.520],
  ["M9", 134.540, 15.520],
  ["M9", 134.540, 19.520],
  ["M9", 128.540, 3.520],
  ["M9", 128.540, 7.520],
  ["M9", 128.540, 11.520],
  ["M9", 128.540, 15.520],
  ["M9", 128.540, 19.520],
  ["M9", 176.540, 3.520],
  ["M9", 176.540, 7.520],
  ["M9", 176.540, 11.520],
  ["M9", 176.540, 15.520],
  ["M9", 176.540, 19.520],
  ["M9", 170.540, 3.520],
  ["M9", 170.540, 7.520],
  ["M9", 170.540, 11.520],
  ["M9", 170.540, 15.520],
  ["M9", 170.540, 19.520],
  ["M9", 164.540, 3.520],
  ["M9", 164.540, 7.520],
  ["M9", 164.540, 11.520],
  ["M9", 164.540, 15.520],
  ["M9", 164.540, 19.520],
  ["M9", 218.540, 3.520],
  ["M9", 218.540, 7.520],
  ["M9", 218.540, 11.520],
  ["M9", 218.540, 15.520],
  ["M9", 218.540, 19.520],
  ["M9", 212.540, 3.520],
  ["M9", 212.540, 7.520],
  ["M9", 212.540, 11.520],
  ["M9", 212.540, 15.520],
  ["M9", 212.540, 19.520],
  ["M9", 206.540, 3.520],
  ["M9", 206.540, 7.520],
  ["M9", 206.540, 11.520],
  ["M9", 206.540, 15.520],
  ["M9", 206.540, 19.520],
  ["M9", 254.540, 3.520],
  ["M9", 254.540, 7.520],
  ["M9", 254.540, 11.520],
  ["M9", 254.540, 15.520],
  ["M9", 254.540, 19.520],
  ["M9", 248.540, 3.520],
  ["M9", 248.540, 7.520],
  ["M9", 248.540, 11.520],
  ["M9", 248.540, 15.520],
  ["M9", 248.540, 19.520],
  ["M9", 296.540, 3.520],
  ["M9", 296.540, 7.520],
  ["M9", 296.540, 11.520],
  ["M9", 296.540, 15.520],
  ["M9", 296.540, 19.520],
  ["M9", 290.540, 3.520],
  ["M9", 290.540, 7.520],
  ["M9", 290.540, 11.520],
  ["M9", 290.540, 15.520],
  ["M9", 290.540, 19.520],
  ["M9", 284.540, 3.520],
  ["M9", 284.540, 7.520],
  ["M9", 284.540, 11.520],
  ["M9", 284.540, 15.520],
  ["M9", 284.540, 19.520],
  ["M9", 338.540, 3.520],
  ["M9", 338.540, 7.520],
  ["M9", 338.540, 11.520],
  ["M9", 338.540, 15.520],
  ["M9", 338.540, 19.520],
  ["M9", 332.540, 3.520],
  ["M9", 332.540, 7.520],
  ["M9", 332.540, 11.520],
  ["M9", 332.540, 15.520],
  ["M9", 332.540, 19.520],
  ["M9", 326.540, 3.520],
  ["M9", 326.540, 7.520],
  ["M9", 326.540, 11.520],
  ["M9", 326.540, 15.520],
  ["M9", 326.540, 19.520],
  ["M9", 374.540, 3.520],
  ["M9", 374.540, 7.520],
  ["M9", 374.540, 11.520],
  ["M9", 374.540, 15.520],
  ["M9", 374.540, 19.520],
  ["M9", 368.540, 3.520],
  ["M9", 368.540, 7.520],
  ["M9", 368.540, 11.520],
  ["M9", 368.540, 15.520],
  ["M9", 368.540, 19.520],
  ["M9", 416.540, 3.520],
  ["M9", 416.540, 7.520],
  ["M9", 416.540, 11.520],
  ["M9", 416.540, 15.520],
  ["M9", 416.540, 19.520],
  ["M9", 410.540, 3.520],
  ["M9", 410.540, 7.520],
  ["M9", 410.540, 11.520],
  ["M9", 410.540, 15.520],
  ["M9", 410.540, 19.520],
  ["M9", 404.540, 3.520],
  ["M9", 404.540, 7.520],
  ["M9", 404.540, 11.520],
  ["M9", 404.540, 15.520],
  ["M9", 404.540, 19.520],
  ["M9", 14.540, 43.520],
  ["M9", 14.540, 47.520],
  ["M9", 14.540, 51.520],
  ["M9", 14.540, 55.520],
  ["M9", 14.540, 59.520],
  ["M9", 8.540, 43.520],
  ["M9", 8.540, 47.520],
  ["M9", 8.540, 51.520],
  ["M9", 8.540, 55.520],
  ["M9", 8.540, 59.520],
  ["M9", 56.540, 43.520],
  ["M9", 56.540, 47.520],
  ["M9", 56.540, 51.520],
  ["M9", 56.540, 55.520],
  ["M9", 56.540, 59.520],
  ["M9", 50.540, 43.520],
  ["M9", 50.540, 47.520],
  ["M9", 50.540, 51.520],
  ["M9", 50.540, 55.520],
  ["M9", 50.540, 59.520],
  ["M9", 44.540, 43.520],
  ["M9", 44.540, 47.520],
  ["M9", 44.540, 51.520],
  ["M9", 44.540, 55.520],
  ["M9", 44.540, 59.520],
  ["M9", 98.540, 43.520],
  ["M9", 98.540, 47.520],
  ["M9", 98.540, 51.520],
  ["M9", 98.540, 55.520],
  ["M9", 98.540, 59.520],
  ["M9", 92.540, 43.520],
  ["M9", 92.540, 47.520],
  ["M9", 92.540, 51.520],
  ["M9", 92.540, 55.520],
  ["M9", 92.540, 59.520],
  ["M9", 86.540, 43.520],
  ["M9", 86.540, 47.520],
  ["M9", 86.540, 51.520],
  ["M9", 86.540, 55.520],
  ["M9", 86.540, 59.520],
  ["M9", 134.540, 43.520],
  ["M9", 134.540, 47.520],
  ["M9", 134.540, 51.520],
  ["M9", 134.540, 55.520],
  ["M9", 134.540, 59.520],
  ["M9", 128.540, 43.520],
  ["M9", 128.540, 47.520],
  ["M9", 128.540, 51.520],
  ["M9", 128.540, 55.520],
  ["M9", 128.540, 59.520],
  ["M9", 176.540, 43.520],
  ["M9", 176.540, 47.520],
  ["M9", 176.540, 51.520],
  ["M9", 176.540, 55.520],
  ["M9", 176.540, 59.520],
  ["M9", 170.540, 43.520],
  ["M9", 170.540, 47.520],
  ["M9", 170.540, 51.520],
  ["M9", 170.540, 55.520],
  ["M9", 170.540, 59.520],
  ["M9", 164.540, 43.520],
  ["M9", 164.540, 47.520],
  ["M9", 164.540, 51.520],
  ["M9", 164.540, 55.520],
  ["M9", 164.540, 59.520],
  ["M9", 218.540, 43.520],
  ["M9", 218.540, 47.520],
  ["M9", 218.540, 51.520],
  ["M9", 218.540, 55.520],
  ["M9", 218.540, 59.520],
  ["M9", 212.540, 43.520],
  ["M9", 212.540, 47.520],
  ["M9", 212.540, 51.520],
  ["M9", 212.540, 55.520],
  ["M9", 212.540, 59.520],
  ["M9", 206.540, 43.520],
  ["M9", 206.540, 47.520],
  ["M9", 206.540, 51.520],
  ["M9", 206.540, 55.520],
  ["M9", 206.540, 59.520],
  ["M9", 254.540, 43.520],
  ["M9", 254.540, 47.520],
  ["M9", 254.540, 51.520],
  ["M9", 254.540, 55.520],
  ["M9", 254.540, 59.520],
  ["M9", 248.540, 43.520],
  ["M9", 248.540, 47.520],
  ["M9", 248.540, 51.520],
  ["M9", 248.540, 55.520],
  ["M9", 248.540, 59.520],
  ["M9", 296.540, 43.520],
  ["M9", 296.540, 47.520],
  ["M9", 296.540, 51.520],
  ["M9", 296.540, 55.520],
  ["M9", 296.540, 59.520],
  ["M9", 290.540, 43.520],
  ["M9", 290.540, 47.520],
  ["M9", 290.540, 51.520],
  ["M9", 290.540, 55.520],
  ["M9", 290.540, 59.520],
  ["M9", 284.540, 43.520],
  ["M9", 284.540, 47.520],
  ["M9", 284.540, 51.520],
  ["M9", 284.540, 55.520],
  ["M9", 284.540, 59.520],
  ["M9", 338.540, 43.520],
  ["M9", 338.540, 47.520],
  ["M9", 338.540, 51.520],
  ["M9", 338.540, 55.520],
  ["M9", 338.540, 59.520],
  ["M9", 332.540, 43.520],
  ["M9", 332.540, 47.520],
  ["M9", 332.540, 51.520],
  ["M9", 332.540, 55.520],
  ["M9", 332.540, 59.520],
  ["M9", 326.540, 43.520],
  ["M9", 326.540, 47.520],
  ["M9", 326.540, 51.520],
  ["M9", 326.540, 55.520],
  ["M9", 326.540, 59.520],
  ["M9", 374.540, 43.520],
  ["M9", 374.540, 47.520],
  ["M9", 374.540, 51.520],
  ["M9", 374.540, 55.520],
  ["M9", 374.540, 59.520],
  ["M9", 368.540, 43.520],
  ["M9", 368.540, 47.520],
  ["M9", 368.540, 51.520],
  ["M9", 368.540, 55.520],
  ["M9", 368.540, 59.520],
  ["M9", 416.540, 43.520],
  ["M9", 416.540, 47.520],
  ["M9", 416.540, 51.520],
  ["M9", 416.540, 55.520],
  ["M9", 416.540, 59.520],
  ["M9", 410.540, 43.520],
  ["M9", 410.540, 47.520],
  ["M9", 410.540, 51.520],
  ["M9", 410.540, 55.520],
  ["M9", 410.540, 59.520],
  ["M9", 404.540, 43.520],
  ["M9", 404.540, 47.520],
  ["M9", 404.540, 51.520],
  ["M9", 404.540, 55.520],
  ["M9", 404.540, 59.520],
  ["M9", 14.540, 83.520],
  ["M9", 14.540, 87.520],
  ["M9", 14.540, 91.520],
  ["M9", 14.540, 95.520],
  ["M9", 14.540, 99.520],
  ["M9", 8.540, 83.520],
  ["M9", 8.540, 87.520],
  ["M9", 8.540, 91.520],
  ["M9", 8.540, 95.520],
  ["M9", 8.540, 99.520],
  ["M9", 56.540, 83.520],
  ["M9", 56.540, 87.520],
  ["M9", 56.540, 91.520],
  ["M9", 56.540, 95.520],
  ["M9", 56.540, 99.520],
  ["M9", 50.540, 83.520],
  ["M9", 50.540, 87.520],
  ["M9", 50.540, 91.520],
  ["M9", 50.540, 95.520],
  ["M9", 50.540, 99.520],
  ["M9", 44.540, 83.520],
  ["M9", 44.540, 87.520],
  ["M9", 44.540, 91.520],
  ["M9", 44.540, 95.520],
  ["M9", 44.540, 99.520],
  ["M9", 98.540, 83.520],
  ["M9", 98.540, 87.520],
  ["M9", 98.540, 91.520],
  ["M9", 98.540, 95.520],
  ["M9", 98.540, 99.520],
  ["M9", 92.540, 83.520],
  ["M9", 92.540, 87.520],
  ["M9", 92.540, 91.520],
  ["M9", 92.540, 95.520],
  ["M9", 92.540, 99.520],
  ["M9", 86.540, 83.520],
  ["M9", 86.540, 87.520],
  ["M9", 86.540, 91.520],
  ["M9", 86.540, 95.520],
  ["M9", 86.540, 99.520],
  ["M9", 134.540, 83.520],
  ["M9", 134.540, 87.520],
  ["M9", 134.540, 91.520],
  ["M9", 134.540, 95.520],
  ["M9", 134.540, 99.520],
  ["M9", 128.540, 83.520],
  ["M9", 128.540, 87.520],
  ["M9", 128.540, 91.520],
  ["M9", 128.540, 95.520],
  ["M9", 128.540, 99.520],
  ["M9", 176.540, 83.520],
  ["M9", 176.540, 87.520],
  ["M9", 176.540, 91.520],
  ["M9", 176.540, 95.520],
  ["M9", 176.540, 99.520],
  ["M9", 170.540, 83.520],
  ["M9", 170.540, 87.520],
  ["M9", 170.540, 91.520],
  ["M9", 170.540, 95.520],
  ["M9", 170.540, 99.520],
  ["M9", 164.540, 83.520],
  ["M9", 164.540, 87.520],
  ["M9", 164.540, 91.520],
  ["M9", 164.540, 95.520],
  ["M9", 164.540, 99.520],
  ["M9", 218.540, 83.520],
  ["M9", 218.540, 87.520],
  ["M9", 218.540, 91.520],
  ["M9", 218.540, 95.520],
  ["M9", 218.540, 99.520],
  ["M9", 212.540, 83.520],
  ["M9", 212.540, 87.520],
  ["M9", 212.540, 91.520],
  ["M9", 212.540, 95.520],
  ["M9", 212.540, 99.520],
  ["M9", 206.540, 83.520],
  ["M9", 206.540, 87.520],
  ["M9", 206.540, 91.520],
  ["M9", 206.540, 95.520],
  ["M9", 206.540, 99.520],
  ["M9", 254.540, 83.520],
  ["M9", 254.540, 87.520],
  ["M9", 254.540, 91.520],
  ["M9", 254.540, 95.520],
  ["M9", 254.540, 99.520],
  ["M9", 248.540, 83.520],
  ["M9", 248.540, 87.520],
  ["M9", 248.540, 91.520],
  ["M9", 248.540, 95.520],
  ["M9", 248.540, 99.520],
  ["M9", 296.540, 83.520],
  ["M9", 296.540, 87.520],
  ["M9", 296.540, 91.520],
  ["M9", 296.540, 95.520],
  ["M9", 296.540, 99.520],
  ["M9", 290.540, 83.520],
  ["M9", 290.540, 87.520],
  ["M9", 290.540, 91.520],
  ["M9", 290.540, 95.520],
  ["M9", 290.540, 99.520],
  ["M9", 284.540, 83.520],
  ["M9", 284.540, 87.520],
  ["M9", 284.540, 91.520],
  ["M9", 284.540, 95.520],
  ["M9", 284.540, 99.520],
  ["M9", 338.540, 83.520],
  ["M9", 338.540, 87.520],
  ["M9", 338.540, 91.520],
  ["M9", 338.540, 95.520],
  ["M9", 338.540, 99.520],
  ["M9", 332.540, 83.520],
  ["M9", 332.540, 87.520],
  ["M9", 332.540, 91.520],
  ["M9", 332.540, 95.520],
  ["M9", 332.540, 99.520],
  ["M9", 326.540, 83.520],
  ["M9", 326.540, 87.520],
  ["M9", 326.540, 91.520],
  ["M9", 326.540, 95.520],
  ["M9", 326.540, 99.520],
  ["M9", 374.540, 63.270],
  ["M9", 374.540, 67.270],
  ["M9", 374.540, 71.270],
  ["M9", 374.540, 75.270],
  ["M9", 368.540, 63.270],
  ["M9", 368.540, 67.270],
  ["M9", 368.540, 71.270],
  ["M9", 368.540, 75.270],
  ["M9", 416.540, 63.270],
  ["M9", 416.540, 67.270],
  ["M9", 416.540, 71.270],
  ["M9", 416.540, 75.270],
  ["M9", 410.540, 63.270],
  ["M9", 410.540, 67.270],
  ["M9", 410.540, 71.270],
  ["M9", 410.540, 75.270],
  ["M9", 404.540, 63.270],
  ["M9", 404.540, 67.270],
  ["M9", 404.540, 71.270],
  ["M9", 404.540, 75.270],
  ["M9", 14.540, 123.520],
  ["M9", 14.540, 127.520],
  ["M9", 14.540, 131.520],
  ["M9", 14.540, 135.520],
  ["M9", 14.540, 139.520],
  ["M9", 8.540, 123.520],
  ["M9", 8.540, 127.520],
  ["M9", 8.540, 131.520],
  ["M9", 8.540, 135.520],
  ["M9", 8.540, 139.520],
  ["M9", 56.540, 123.520],
  ["M9", 56.540, 127.520],
  ["M9", 56.540, 131.520],
  ["M9", 56.540, 135.520],
  ["M9", 56.540, 139.520],
  ["M9", 50.540, 123.520],
  ["M9", 50.540, 127.520],
  ["M9", 50.540, 131.520],
  ["M9", 50.540, 135.520],
  ["M9", 50.540, 139.520],
  ["M9", 44.540, 123.520],
  ["M9", 44.540, 127.520],
  ["M9", 44.540, 131.520],
  ["M9", 44.540, 135.520],
  ["M9", 44.540, 139.520],
  ["M9", 98.540, 123.520],
  ["M9", 98.540, 127.520],
  ["M9", 98.540, 131.520],
  ["M9", 98.540, 135.520],
  ["M9", 98.540, 139.520],
  ["M9", 92.540, 123.520],
  ["M9", 92.540, 127.520],
  ["M9", 92.540, 131.520],
  ["M9", 92.540, 135.520],
  ["M9", 92.540, 139.520],
  ["M9", 86.540, 123.520],
  ["M9", 86.540, 127.520],
  ["M9", 86.540, 131.520],
  ["M9", 86.540, 135.520],
  ["M9", 86.540, 139.520],
  ["M9", 134.540, 123.520],
  ["M9", 134.540, 127.520],
  ["M9", 134.540, 131.520],
  ["M9", 134.540, 135.520],
  ["M9", 134.540, 139.520],
  ["M9", 128.540, 123.520],
  ["M9", 128.540, 127.520],
  ["M9", 128.540, 131.520],
  ["M9", 128.540, 135.520],
  ["M9", 128.540, 139.520],
  ["M9", 176.540, 123.520],
  ["M9", 176.540, 127.520],
  ["M9", 176.540, 131.520],
  ["M9", 176.540, 135.520],
  ["M9", 176.540, 139.520],
  ["M9", 170.540, 123.520],
  ["M9", 170.540, 127.520],
  ["M9", 170.540, 131.520],
  ["M9", 170.540, 135.520],
  ["M9", 170.540, 139.520],
  ["M9", 164.540, 123.520],
  ["M9", 164.540, 127.520],
  ["M9", 164.540, 131.520],
  ["M9", 164.540, 135.520],
  ["M9", 164.540, 139.520],
  ["M9", 218.540, 123.520],
  ["M9", 218.540, 127.520],
  ["M9", 218.540, 131.520],
  ["M9", 218.540, 135.520],
  ["M9", 218.540, 139.520],
  ["M9", 212.540, 123.520],
  ["M9", 212.540, 127.520],
  ["M9", 212.540, 131.520],
  ["M9", 212.540, 135.520],
  ["M9", 212.540, 139.520],
  ["M9", 206.540, 123.520],
  ["M9", 206.540, 127.520],
  ["M9", 206.540, 131.520],
  ["M9", 206.540, 135.520],
  ["M9", 206.540, 139.520],
  ["M9", 254.540, 123.520],
  ["M9", 254.540, 127.520],
  ["M9", 254.540, 131.520],
  ["M9", 254.540, 135.520],
  ["M9", 254.540, 139.520],
  ["M9", 248.540, 123.520],
  ["M9", 248.540, 127.520],
  ["M9", 248.540, 131.520],
  ["M9", 248.540, 135.520],
  ["M9", 248.540, 139.520],
  ["M9", 296.540, 123.520],
  ["M9", 296.540, 127.520],
  ["M9", 296.540, 131.520],
  ["M9", 296.540, 135.520],
  ["M9", 296.540, 139.520],
  ["M9", 290.540, 123.520],
  ["M9", 290.540, 127.520],
  ["M9", 290.540, 131.520],
  ["M9", 290.540, 135.520],
  ["M9", 290.540, 139.520],
  ["M9", 284.540, 123.520],
  ["M9", 284.540, 127.520],
  ["M9", 284.540, 131.520],
  ["M9", 284.540, 135.520],
  ["M9", 284.540, 139.520],
  ["M9", 338.540, 123.520],
  ["M9", 338.540, 127.520],
  ["M9", 338.540, 131.520],
  ["M9", 338.540, 135.520],
  ["M9", 338.540, 139.520],
  ["M9", 332.540, 123.520],
  ["M9", 332.540, 127.520],
  ["M9", 332.540, 131.520],
  ["M9", 332.540, 135.520],
  ["M9", 332.540, 139.520],
  ["M9", 326.540, 123.520],
  ["M9", 326.540, 127.520],
  ["M9", 326.540, 131.520],
  ["M9", 326.540, 135.520],
  ["M9", 326.540, 139.520],
  ["M9", 374.540, 127.520],
  ["M9", 374.540, 131.520],
  ["M9", 374.540, 135.520],
  ["M9", 374.540, 139.520],
  ["M9", 368.540, 127.520],
  ["M9", 368.540, 131.520],
  ["M9", 368.540, 135.520],
  ["M9", 368.540, 139.520],
  ["M9", 416.540, 127.520],
  ["M9", 416.540, 131.520],
  ["M9", 416.540, 135.520],
  ["M9", 416.540, 139.520],
  ["M9", 410.540, 127.520],
  ["M9", 410.540, 131.520],
  ["M9", 410.540, 135.520],
  ["M9", 410.540, 139.520],
  ["M9", 404.540, 127.520],
  ["M9", 404.540, 131.520],
  ["M9", 404.540, 135.520],
  ["M9", 404.540, 139.520],
  ["M9", 14.540, 163.520],
  ["M9", 14.540, 167.520],
  ["M9", 14.540, 171.520],
  ["M9", 14.540, 175.520],
  ["M9", 14.540, 179.520],
  ["M9", 8.540, 163.520],
  ["M9", 8.540, 167.520],
  ["M9", 8.540, 171.520],
  ["M9", 8.540, 175.520],
  ["M9", 8.540, 179.520],
  ["M9", 56.540, 163.520],
  ["M9", 56.540, 167.520],
  ["M9", 56.540, 171.520],
  ["M9", 56.540, 175.520],
  ["M9", 56.540, 179.520],
  ["M9", 50.540, 163.520],
  ["M9", 50.540, 167.520],
  ["M9", 50.540, 171.520],
  ["M9", 50.540, 175.520],
  ["M9", 50.540, 179.520],
  ["M9", 44.540, 163.520],
  ["M9", 44.540, 167.520],
  ["M9", 44.540, 171.520],
  ["M9", 44.540, 175.520],
  ["M9", 44.540, 179.520],
  ["M9", 98.540, 163.520],
  ["M9", 98.540, 167.520],
  ["M9", 98.540, 171.520],
  ["M9", 98.540, 175.520],
  ["M9", 98.540, 179.520],
  ["M9", 92.540, 163.520],
  ["M9", 92.540, 167.520],
  ["M9", 92.540, 171.520],
  ["M9", 92.540, 175.520],
  ["M9", 92.540, 179.520],
  ["M9", 86.540, 163.520],
  ["M9", 86.540, 167.520],
  ["M9", 86.540, 171.520],
  ["M9", 86.540, 175.520],
  ["M9", 86.540, 179.520],
  ["M9", 134.540, 163.520],
  ["M9", 134.540, 167.520],
  ["M9", 134.540, 171.520],
  ["M9", 134.540, 175.520],
  ["M9", 134.540, 179.520],
  ["M9", 128.540, 163.520],
  ["M9", 128.540, 167.520],
  ["M9", 128.540, 171.520],
  ["M9", 128.540, 175.520],
  ["M9", 128.540, 179.520],
  ["M9", 176.540, 163.520],
  ["M9", 176.540, 167.520],
  ["M9", 176.540, 171.520],
  ["M9", 176.540, 175.520],
  ["M9", 176.540, 179.520],
  ["M9", 170.540, 163.520],
  ["M9", 170.540, 167.520],
  ["M9", 170.540, 171.520],
  ["M9", 170.540, 175.520],
  ["M9", 170.540, 179.520],
  ["M9", 164.540, 163.520],
  ["M9", 164.540, 167.520],
  ["M9", 164.540, 171.520],
  ["M9", 164.540, 175.520],
  ["M9", 164.540, 179.520],
  ["M9", 218.540, 163.520],
  ["M9", 218.540, 167.520],
  ["M9", 218.540, 171.520],
  ["M9", 218.540, 175.520],
  ["M9", 218.540, 179.520],
  ["M9", 212.540, 163.520],
  ["M9", 212.540, 167.520],
  ["M9", 212.540, 171.520],
  ["M9", 212.540, 175.520],
  ["M9", 212.540, 179.520],
  ["M9", 206.540, 163.520],
  ["M9", 206.540, 167.520],
  ["M9", 206.540, 171.520],
  ["M9", 206.540, 175.520],
  ["M9", 206.540, 179.520],
  ["M9", 254.540, 163.520],
  ["M9", 254.540, 167.520],
  ["M9", 254.540, 171.520],
  ["M9", 254.540, 175.520],
  ["M9", 254.540, 179.520],
  ["M9", 248.540, 163.520],
  ["M9", 248.540, 167.520],
  ["M9", 248.540, 171.520],
  ["M9", 248.540, 175.520],
  ["M9", 248.540, 179.520],
  ["M9", 296.540, 163.520],
  ["M9", 296.540, 167.520],
  ["M9", 296.540, 171.520],
  ["M9", 296.540, 175.520],
  ["M9", 296.540, 179.520],
  ["M9", 290.540, 163.520],
  ["M9", 290.540, 167.520],
  ["M9", 290.540, 171.520],
  ["M9", 290.540, 175.520],
  ["M9", 290.540, 179.520],
  ["M9", 284.540, 163.520],
  ["M9", 284.540, 167.520],
  ["M9", 284.540, 171.520],
  ["M9", 284.540, 175.520],
  ["M9", 284.540, 179.520],
  ["M9", 338.540, 163.520],
  ["M9", 338.540, 167.520],
  ["M9", 338.540, 171.520],
  ["M9", 338.540, 175.520],
  ["M9", 338.540, 179.520],
  ["M9", 332.540, 163.520],
  ["M9", 332.540, 167.520],
  ["M9", 332.540, 171.520],
  ["M9", 332.540, 175.520],
  ["M9", 332.540, 179.520],
  ["M9", 326.540, 163.520],
  ["M9", 326.540, 167.520],
  ["M9", 326.540, 171.520],
  ["M9", 326.540, 175.520],
  ["M9", 326.540, 179.520],
  ["M9", 374.540, 163.520],
  ["M9", 374.540, 167.520],
  ["M9", 374.540, 171.520],
  ["M9", 374.540, 175.520],
  ["M9", 374.540, 179.520],
  ["M9", 368.540, 163.520],
  ["M9", 368.540, 167.520],
  ["M9", 368.540, 171.520],
  ["M9", 368.540, 175.520],
  ["M9", 368.540, 179.520],
  ["M9", 416.540, 163.520],
  ["M9", 416.540, 167.520],
  ["M9", 416.540, 171.520],
  ["M9", 416.540, 175.520],
  ["M9", 416.540, 179.520],
  ["M9", 410.540, 163.520],
  ["M9", 410.540, 167.520],
  ["M9", 410.540, 171.520],
  ["M9", 410.540, 175.520],
  ["M9", 410.540, 179.520],
  ["M9", 404.540, 163.520],
  ["M9", 404.540, 167.520],
  ["M9", 404.540, 171.520],
  ["M9", 404.540, 175.520],
  ["M9", 404.540, 179.520]
]
sources.VSS = [
  ["M9", 35.540, 23.520],
  ["M9", 35.540, 27.520],
  ["M9", 35.540, 31.520],
  ["M9", 35.540, 35.520],
  ["M9", 35.540, 39.520],
  ["M9", 29.540, 23.520],
  ["M9", 29.540, 27.520],
  ["M9", 29.540, 31.520],
  ["M9", 29.540, 35.520],
  ["M9", 29.540, 39.520],
  ["M9", 23.540, 23.520],
  ["M9", 23.540, 27.520],
  ["M9", 23.540, 31.520],
  ["M9", 23.540, 35.520],
  ["M9", 23.540, 39.520],
  ["M9", 77.540, 23.520],
  ["M9", 77.540, 27.520],
  ["M9", 77.540, 31.520],
  ["M9", 77.540, 35.520],
  ["M9", 77.540, 39.520],
  ["M9", 71.540, 23.520],
  ["M9", 71.540, 27.520],
  ["M9", 71.540, 31.520],
  ["M9", 71.540, 35.520],
  ["M9", 71.540, 39.520],
  ["M9", 65.540, 23.520],
  ["M9", 65.540, 27.520],
  ["M9", 65.540, 31.520],
  ["M9", 65.540, 35.520],
  ["M9", 65.540, 39.520],
  ["M9", 113.540, 23.520],
  ["M9", 113.540, 27.520],
  ["M9", 113.540, 31.520],
  ["M9", 113.540, 35.520],
  ["M9", 113.540, 39.520],
  ["M9", 107.540, 23.520],
  ["M9", 107.540, 27.520],
  ["M9", 107.540, 31.520],
  ["M9", 107.540, 35.520],
  ["M9", 107.540, 39.520],
  ["M9", 155.540, 23.520],
  ["M9", 155.540, 27.520],
  ["M9", 155.540, 31.520],
  ["M9", 155.540, 35.520],
  ["M9", 155.540, 39.520],
  ["M9", 149.540, 23.520],
  ["M9", 149.540, 27.520],
  ["M9", 149.540, 31.520],
  ["M9", 149.540, 35.520],
  ["M9", 149.540, 39.520],
  ["M9", 143.540, 23.520],
  ["M9", 143.540, 27.520],
  ["M9", 143.540, 31.520],
  ["M9", 143.540, 35.520],
  ["M9", 143.540, 39.520],
  ["M9", 197.540, 23.520],
  ["M9", 197.540, 27.520],
  ["M9", 197.540, 31.520],
  ["M9", 197.540, 35.520],
  ["M9", 197.540, 39.520],
  ["M9", 191.540, 23.520],
  ["M9", 191.540, 27.520],
  ["M9", 191.540, 31.520],
  ["M9", 191.540, 35.520],
  ["M9", 191.540, 39.520],
  ["M9", 185.540, 23.520],
  ["M9", 185.540, 27.520],
  ["M9", 185.540, 31.520],
  ["M9", 185.540, 35.520],
  ["M9", 185.540, 39.520],
  ["M9", 233.540, 23.520],
  ["M9", 233.540, 27.520],
  ["M9", 233.540, 31.520],
  ["M9", 233.540, 35.520],
  ["M9", 233.540, 39.520],
  ["M9", 227.540, 23.520],
  ["M9", 227.540, 27.520],
  ["M9", 227.540, 31.520],
  ["M9", 227.540, 35.520],
  ["M9", 227.540, 39.520],
  ["M9", 275.540, 23.520],
  ["M9", 275.540, 27.520],
  ["M9", 275.540, 31.520],
  ["M9", 275.540, 35.520],
  ["M9", 275.540, 39.520],
  ["M9", 269.540, 23.520],
  ["M9", 269.540, 27.520],
  ["M9", 269.540, 31.520],
  ["M9", 269.540, 35.520],
  ["M9", 269.540, 39.520],
  ["M9", 263.540, 23.520],
  ["M9", 263.540, 27.520],
  ["M9", 263.540, 31.520],
  ["M9", 263.540, 35.520],
  ["M9", 263.540, 39.520],
  ["M9", 317.540, 23.520],
  ["M9", 317.540, 27.520],
  ["M9", 317.540, 31.520],
  ["M9", 317.540, 35.520],
  ["M9", 317.540, 39.520],
  ["M9", 311.540, 23.520],
  ["M9", 311.540, 27.520],
  ["M9", 311.540, 31.520],
  ["M9", 311.540, 35.520],
  ["M9", 311.540, 39.520],
  ["M9", 305.540, 23.520],
  ["M9", 305.540, 27.520],
  ["M9", 305.540, 31.520],
  ["M9", 305.540, 35.520],
  ["M9", 305.540, 39.520],
  ["M9", 353.540, 23.520],
  ["M9", 353.540, 27.520],
  ["M9", 353.540, 31.520],
  ["M9", 353.540, 35.520],
  ["M9", 353.540, 39.520],
  ["M9", 347.540, 23.520],
  ["M9", 347.540, 27.520],
  ["M9", 347.540, 31.520],
  ["M9", 347.540, 35.520],
  ["M9", 347.540, 39.520],
  ["M9", 395.540, 23.520],
  ["M9", 395.540, 27.520],
  ["M9", 395.540, 31.520],
  ["M9", 395.540, 35.520],
  ["M9", 395.540, 39.520],
  ["M9", 389.540, 23.520],
  ["M9", 389.540, 27.520],
  ["M9", 389.540, 31.520],
  ["M9", 389.540, 35.520],
  ["M9", 389.540, 39.520],
  ["M9", 383.540, 23.520],
  ["M9", 383.540, 27.520],
  ["M9", 383.540, 31.520],
  ["M9", 383.540, 35.520],
  ["M9", 383.540, 39.520],
  ["M9", 437.540, 23.520],
  ["M9", 437.540, 27.520],
  ["M9", 437.540, 31.520],
  ["M9", 437.540, 35.520],
  ["M9", 437.540, 39.520],
  ["M9", 431.540, 23.520],
  ["M9", 431.540, 27.520],
  ["M9", 431.540, 31.520],
  ["M9", 431.540, 35.520],
  ["M9", 431.540, 39.520],
  ["M9", 425.540, 23.520],
  ["M9", 425.540, 27.520],
  ["M9", 425.540, 31.520],
  ["M9", 425.540, 35.520],
  ["M9", 425.540, 39.520],
  ["M9", 35.540, 63.520],
  ["M9", 35.540, 67.520],
  ["M9", 35.540, 71.520],
  ["M9", 35.540, 75.520],
  ["M9", 35.540, 79.520],
  ["M9", 29.540, 63.520],
  ["M9", 29.540, 67.520],
  ["M9", 29.540, 71.520],
  ["M9", 29.540, 75.520],
  ["M9", 29.540, 79.520],
  ["M9", 23.540, 63.520],
  ["M9", 23.540, 67.520],
  ["M9", 23.540, 71.520],
  ["M9", 23.540, 75.520],
  ["M9", 23.540, 79.520],
  ["M9", 77.540, 63.520],
  ["M9", 77.540, 67.520],
  ["M9", 77.540, 71.520],
  ["M9", 77.540, 75.520],
  ["M9", 77.540, 79.520],
  ["M9", 71.540, 63.520],
  ["M9", 71.540, 67.520],
  ["M9", 71.540, 71.520],
  ["M9", 71.540, 75.520],
  ["M9", 71.540, 79.520],
  ["M9", 65.540, 63.520],
  ["M9", 65.540, 67.520],
  ["M9", 65.540, 71.520],
  ["M9", 65.540, 75.520],
  ["M9", 65.540, 79.520],
  ["M9", 113.540, 63.520],
  ["M9", 113.540, 67.520],
  ["M9", 113.540, 71.520],
  ["M9", 113.540, 75.520],
  ["M9", 113.540, 79.520],
  ["M9", 107.540, 63.520],
  ["M9", 107.540, 67.520],
  ["M9", 107.540, 71.520],
  ["M9", 107.540, 75.520],
  ["M9", 107.540, 79.520],
  ["M9", 155.540, 63.520],
  ["M9", 155.540, 67.520],
  ["M9", 155.540, 71.520],
  ["M9", 155.540, 75.520],
  ["M9", 155.540, 79.520],
  ["M9", 149.540, 63.520],
  ["M9", 149.540, 67.520],
  ["M9", 149.540, 71.520],
  ["M9", 149.540, 75.520],
  ["M9", 149.540, 79.520],
  ["M9", 143.540, 63.520],
  ["M9", 143.540, 67.520],
  ["M9", 143.540, 71.520],
  ["M9", 143.540, 75.520],
  ["M9", 143.540, 79.520],
  ["M9", 197.540, 63.520],
  ["M9", 197.540, 67.520],
  ["M9", 197.540, 71.520],
  ["M9", 197.540, 75.520],
  ["M9", 197.540, 79.520],
  ["M9", 191.540, 63.520],
  ["M9", 191.540, 67.520],
  ["M9", 191.540, 71.520],
  ["M9", 191.540, 75.520],
  ["M9", 191.540, 79.520],
  ["M9", 185.540, 63.520],
  ["M9", 185.540, 67.520],
  ["M9", 185.540, 71.520],
  ["M9", 185.540, 75.520],
  ["M9", 185.540, 79.520],
  ["M9", 233.540, 63.520],
  ["M9", 233.540, 67.520],
  ["M9", 233.540, 71.520],
  ["M9", 233.540, 75.520],
  ["M9", 233.540, 79.520],
  ["M9", 227.540, 63.520],
  ["M9", 227.540, 67.520],
  ["M9", 227.540, 71.520],
  ["M9", 227.540, 75.520],
  ["M9", 227.540, 79.520],
  ["M9", 275.540, 63.520],
  ["M9", 275.540, 67.520],
  ["M9", 275.540, 71.520],
  ["M9", 275.540, 75.520],
  ["M9", 275.540, 79.520],
  ["M9", 269.540, 63.520],
  ["M9", 269.540, 67.520],
  ["M9", 269.540, 71.520],
  ["M9", 269.540, 75.520],
  ["M9", 269.540, 79.520],
  ["M9", 263.540, 63.520],
  ["M9", 263.540, 67.520],
  ["M9", 263.540, 71.520],
  ["M9", 263.540, 75.520],
  ["M9", 263.540, 79.520],
  ["M9", 317.540, 63.520],
  ["M9", 317.540, 67.520],
  ["M9", 317.540, 71.520],
  ["M9", 317.540, 75.520],
  ["M9", 317.540, 79.520],
  ["M9", 311.540, 63.520],
  ["M9", 311.540, 67.520],
  ["M9", 311.540, 71.520],
  ["M9", 311.540, 75.520],
  ["M9", 311.540, 79.520],
  ["M9", 305.540, 63.520],
  ["M9", 305.540, 67.520],
  ["M9", 305.540, 71.520],
  ["M9", 305.540, 75.520],
  ["M9", 305.540, 79.520],
  ["M9", 353.540, 63.520],
  ["M9", 353.540, 67.520],
  ["M9", 353.540, 71.520],
  ["M9", 353.540, 75.520],
  ["M9", 347.540, 63.520],
  ["M9", 347.540, 67.520],
  ["M9", 347.540, 71.520],
  ["M9", 347.540, 75.520],
  ["M9", 347.540, 79.520],
  ["M9", 395.540, 63.520],
  ["M9", 395.540, 67.520],
  ["M9", 395.540, 71.520],
  ["M9", 395.540, 75.520],
  ["M9", 389.540, 63.520],
  ["M9", 389.540, 67.520],
  ["M9", 389.540, 71.520],
  ["M9", 389.540, 75.520],
  ["M9", 383.540, 63.520],
  ["M9", 383.540, 67.520],
  ["M9", 383.540, 71.520],
  ["M9", 383.540, 75.520],
  ["M9", 437.540, 63.520],
  ["M9", 437.540, 67.520],
  ["M9", 437.540, 71.520],
  ["M9", 437.540, 75.520],
  ["M9", 431.540, 63.520],
  ["M9", 431.540, 67.520],
  ["M9", 431.540, 71.520],
  ["M9", 431.540, 75.520],
  ["M9", 425.540, 63.520],
  ["M9", 425.540, 67.520],
  ["M9", 425.540, 71.520],
  ["M9", 425.540, 75.520],
  ["M9", 35.540, 103.520],
  ["M9", 35.540, 107.520],
  ["M9", 35.540, 111.520],
  ["M9", 35.540, 115.520],
  ["M9", 35.540, 119.520],
  ["M9", 29.540, 103.520],
  ["M9", 29.540, 107.520],
  ["M9", 29.540, 111.520],
  ["M9", 29.540, 115.520],
  ["M9", 29.540, 119.520],
  ["M9", 23.540, 103.520],
  ["M9", 23.540, 107.520],
  ["M9", 23.540, 111.520],
  ["M9", 23.540, 115.520],
  ["M9", 23.540, 119.520],
  ["M9", 77.540, 103.520],
  ["M9", 77.540, 107.520],
  ["M9", 77.540, 111.520],
  ["M9", 77.540, 115.520],
  ["M9", 77.540, 119.520],
  ["M9", 71.540, 103.520],
  ["M9", 71.540, 107.520],
  ["M9", 71.540, 111.520],
  ["M9", 71.540, 115.520],
  ["M9", 71.540, 119.520],
  ["M9", 65.540, 103.520],
  ["M9", 65.540, 107.520],
  ["M9", 65.540, 111.520],
  ["M9", 65.540, 115.520],
  ["M9", 65.540, 119.520],
  ["M9", 113.540, 103.520],
  ["M9", 113.540, 107.520],
  ["M9", 113.540, 111.520],
  ["M9", 113.540, 115.520],
  ["M9", 113.540, 119.520],
  ["M9", 107.540, 103.520],
  ["M9", 107.540, 107.520],
  ["M9", 107.540, 111.520],
  ["M9", 107.540, 115.520],
  ["M9", 107.540, 119.520],
  ["M9", 155.540, 103.520],
  ["M9", 155.540, 107.520],
  ["M9", 155.540, 111.520],
  ["M9", 155.540, 115.520],
  ["M9", 155.540, 119.520],
  ["M9", 149.540, 103.520],
  ["M9", 149.540, 107.520],
  ["M9", 149.540, 111.520],
  ["M9", 149.540, 115.520],
  ["M9", 149.540, 119.520],
  ["M9", 143.540, 103.520],
  ["M9", 143.540, 107.520],
  ["M9", 143.540, 111.520],
  ["M9", 143.540, 115.520],
  ["M9", 143.540, 119.520],
  ["M9", 197.540, 103.520],
  ["M9", 197.540, 107.520],
  ["M9", 197.540, 111.520],
  ["M9", 197.540, 115.520],
  ["M9", 197.540, 119.520],
  ["M9", 191.540, 103.520],
  ["M9", 191.540, 107.520],
  ["M9", 191.540, 111.520],
  ["M9", 191.540, 115.520],
  ["M9", 191.540, 119.520],
  ["M9", 185.540, 103.520],
  ["M9", 185.540, 107.520],
  ["M9", 185.540, 111.520],
  ["M9", 185.540, 115.520],
  ["M9", 185.540, 119.520],
  ["M9", 233.540, 103.520],
  ["M9", 233.540, 107.520],
  ["M9", 233.540, 111.520],
  ["M9", 233.540, 115.520],
  ["M9", 233.540, 119.520],
  ["M9", 227.540, 103.520],
  ["M9", 227.540, 107.520],
  ["M9", 227.540, 111.520],
  ["M9", 227.540, 115.520],
  ["M9", 227.540, 119.520],
  ["M9", 275.540, 103.520],
  ["M9", 275.540, 107.520],
  ["M9", 275.540, 111.520],
  ["M9", 275.540, 115.520],
  ["M9", 275.540, 119.520],
  ["M9", 269.540, 103.520],
  ["M9", 269.540, 107.520],
  ["M9", 269.540, 111.520],
  ["M9", 269.540, 115.520],
  ["M9", 269.540, 119.520],
  ["M9", 263.540, 103.520],
  ["M9", 263.540, 107.520],
  ["M9", 263.540, 111.520],
  ["M9", 263.540, 115.520],
  ["M9", 263.540, 119.520],
  ["M9", 317.540, 103.520],
  ["M9", 317.540, 107.520],
  ["M9", 317.540, 111.520],
  ["M9", 317.540, 115.520],
  ["M9", 317.540, 119.520],
  ["M9", 311.540, 103.520],
  ["M9", 311.540, 107.520],
  ["M9", 311.540, 111.520],
  ["M9", 311.540, 115.520],
  ["M9", 311.540, 119.520],
  ["M9", 305.540, 103.520],
  ["M9", 305.540, 107.520],
  ["M9", 305.540, 111.520],
  ["M9", 305.540, 115.520],
  ["M9", 305.540, 119.520],
  ["M9", 353.540, 127.770],
  ["M9", 353.540, 131.770],
  ["M9", 353.540, 135.770],
  ["M9", 353.540, 139.770],
  ["M9", 347.540, 123.770],
  ["M9", 347.540, 127.770],
  ["M9", 347.540, 131.770],
  ["M9", 347.540, 135.770],
  ["M9", 347.540, 139.770],
  ["M9", 395.540, 127.770],
  ["M9", 395.540, 131.770],
  ["M9", 395.540, 135.770],
  ["M9", 395.540, 139.770],
  ["M9", 389.540, 127.770],
  ["M9", 389.540, 131.770],
  ["M9", 389.540, 135.770],
  ["M9", 389.540, 139.770],
  ["M9", 383.540, 127.770],
  ["M9", 383.540, 131.770],
  ["M9", 383.540, 135.770],
  ["M9", 383.540, 139.770],
  ["M9", 437.540, 127.770],
  ["M9", 437.540, 131.770],
  ["M9", 437.540, 135.770],
  ["M9", 437.540, 139.770],
  ["M9", 431.540, 127.770],
  ["M9", 431.540, 131.770],
  ["M9", 431.540, 135.770],
  ["M9", 431.540, 139.770],
  ["M9", 425.540, 127.770],
  ["M9", 425.540, 131.770],
  ["M9", 425.540, 135.770],
  ["M9", 425.540, 139.770],
  ["M9", 35.540, 143.520],
  ["M9", 35.540, 147.520],
  ["M9", 35.540, 151.520],
  ["M9", 35.540, 155.520],
  ["M9", 35.540, 159.520],
  ["M9", 29.540, 143.520],
  ["M9", 29.540, 147.520],
  ["M9", 29.540, 151.520],
  ["M9", 29.540, 155.520],
  ["M9", 29.540, 159.520],
  ["M9", 23.540, 143.520],
  ["M9", 23.540, 147.520],
  ["M9", 23.540, 151.520],
  ["M9", 23.540, 155.520],
  ["M9", 23.540, 159.520],
  ["M9", 77.540, 143.520],
  ["M9", 77.540, 147.520],
  ["M9", 77.540, 151.520],
  ["M9", 77.540, 155.520],
  ["M9", 77.540, 159.520],
  ["M9", 71.540, 143.520],
  ["M9", 71.540, 147.520],
  ["M9", 71.540, 151.520],
  ["M9", 71.540, 155.520],
  ["M9", 71.540, 159.520],
  ["M9", 65.540, 143.520],
  ["M9", 65.540, 147.520],
  ["M9", 65.540, 151.520],
  ["M9", 65.540, 155.520],
  ["M9", 65.540, 159.520],
  ["M9", 113.540, 143.520],
  ["M9", 113.540, 147.520],
  ["M9", 113.540, 151.520],
  ["M9", 113.540, 155.520],
  ["M9", 113.540, 159.520],
  ["M9", 107.540, 143.520],
  ["M9", 107.540, 147.520],
  ["M9", 107.540, 151.520],
  ["M9", 107.540, 155.520],
  ["M9", 107.540, 159.520],
  ["M9", 155.540, 143.520],
  ["M9", 155.540, 147.520],
  ["M9", 155.540, 151.520],
  ["M9", 155.540, 155.520],
  ["M9", 155.540, 159.520],
  ["M9", 149.540, 143.520],
  ["M9", 149.540, 147.520],
  ["M9", 149.540, 151.520],
  ["M9", 149.540, 155.520],
  ["M9", 149.540, 159.520],
  ["M9", 143.540, 143.520],
  ["M9", 143.540, 147.520],
  ["M9", 143.540, 151.520],
  ["M9", 143.540, 155.520],
  ["M9", 143.540, 159.520],
  ["M9", 197.540, 143.520],
  ["M9", 197.540, 147.520],
  ["M9", 197.540, 151.520],
  ["M9", 197.540, 155.520],
  ["M9", 197.540, 159.520],
  ["M9", 191.540, 143.520],
  ["M9", 191.540, 147.520],
  ["M9", 191.540, 151.520],
  ["M9", 191.540, 155.520],
  ["M9", 191.540, 159.520],
  ["M9", 185.540, 143.520],
  ["M9", 185.540, 147.520],
  ["M9", 185.540, 151.520],
  ["M9", 185.540, 155.520],
  ["M9", 185.540, 159.520],
  ["M9", 233.540, 143.520],
  ["M9", 233.540, 147.520],
  ["M9", 233.540, 151.520],
  ["M9", 233.540, 155.520],
  ["M9", 233.540, 159.520],
  ["M9", 227.540, 143.520],
  ["M9", 227.540, 147.520],
  ["M9", 227.540, 151.520],
  ["M9", 227.540, 155.520],
  ["M9", 227.540, 159.520],
  ["M9", 275.540, 143.520],
  ["M9", 275.540, 147.520],
  ["M9", 275.540, 151.520],
  ["M9", 275.540, 155.520],
  ["M9", 275.540, 159.520],
  ["M9", 269.540, 143.520],
  ["M9", 269.540, 147.520],
  ["M9", 269.540, 151.520],
  ["M9", 269.540, 155.520],
  ["M9", 269.540, 159.520],
  ["M9", 263.540, 143.520],
  ["M9", 263.540, 147.520],
  ["M9", 263.540, 151.520],
  ["M9", 263.540, 155.520],
  ["M9", 263.540, 159.520],
  ["M9", 317.540, 143.520],
  ["M9", 317.540, 147.520],
  ["M9", 317.540, 151.520],
  ["M9", 317.540, 155.520],
  ["M9", 317.540, 159.520],
  ["M9", 311.540, 143.520],
  ["M9", 311.540, 147.520],
  ["M9", 311.540, 151.520],
  ["M9", 311.540, 155.520],
  ["M9", 311.540, 159.520],
  ["M9", 305.540, 143.520],
  ["M9", 305.540, 147.520],
  ["M9", 305.540, 151.520],
  ["M9", 305.540, 155.520],
  ["M9", 305.540, 159.520],
  ["M9", 353.540, 143.520],
  ["M9", 353.540, 147.520],
  ["M9", 353.540, 151.520],
  ["M9", 353.540, 155.520],
  ["M9", 353.540, 159.520],
  ["M9", 347.540, 143.520],
  ["M9", 347.540, 147.520],
  ["M9", 347.540, 151.520],
  ["M9", 347.540, 155.520],
  ["M9", 347.540, 159.520],
  ["M9", 395.540, 143.520],
  ["M9", 395.540, 147.520],
  ["M9", 395.540, 151.520],
  ["M9", 395.540, 155.520],
  ["M9", 395.540, 159.520],
  ["M9", 389.540, 143.520],
  ["M9", 389.540, 147.520],
  ["M9", 389.540, 151.520],
  ["M9", 389.540, 155.520],
  ["M9", 389.540, 159.520],
  ["M9", 383.540, 143.520],
  ["M9", 383.540, 147.520],
  ["M9", 383.540, 151.520],
  ["M9", 383.540, 155.520],
  ["M9", 383.540, 159.520],
  ["M9", 437.540, 143.520],
  ["M9", 437.540, 147.520],
  ["M9", 437.540, 151.520],
  ["M9", 437.540, 155.520],
  ["M9", 437.540, 159.520],
  ["M9", 431.540, 143.520],
  ["M9", 431.540, 147.520],
  ["M9", 431.540, 151.520],
  ["M9", 431.540, 155.520],
  ["M9", 431.540, 159.520],
  ["M9", 425.540, 143.520],
  ["M9", 425.540, 147.520],
  ["M9", 425.540, 151.520],
  ["M9", 425.540, 155.520],
  ["M9", 425.540, 159.520],
  ["M9", 35.540, 183.520],
  ["M9", 35.540, 187.520],
  ["M9", 35.540, 191.520],
  ["M9", 35.540, 195.520],
  ["M9", 35.540, 199.520],
  ["M9", 29.540, 183.520],
  ["M9", 29.540, 187.520],
  ["M9", 29.540, 191.520],
  ["M9", 29.540, 195.520],
  ["M9", 29.540, 199.520],
  ["M9", 23.540, 183.520],
  ["M9", 23.540, 187.520],
  ["M9", 23.540, 191.520],
  ["M9", 23.540, 195.520],
  ["M9", 23.540, 199.520],
  ["M9", 77.540, 183.520],
  ["M9", 77.540, 187.520],
  ["M9", 77.540, 191.520],
  ["M9", 77.540, 195.520],
  ["M9", 77.540, 199.520],
  ["M9", 71.540, 183.520],
  ["M9", 71.540, 187.520],
  ["M9", 71.540, 191.520],
  ["M9", 71.540, 195.520],
  ["M9", 71.540, 199.520],
  ["M9", 65.540, 183.520],
  ["M9", 65.540, 187.520],
  ["M9", 65.540, 191.520],
  ["M9", 65.540, 195.520],
  ["M9", 65.540, 199.520],
  ["M9", 113.540, 183.520],
  ["M9", 113.540, 187.520],
  ["M9", 113.540, 191.520],
  ["M9", 113.540, 195.520],
  ["M9", 113.540, 199.520],
  ["M9", 107.540, 183.520],
  ["M9", 107.540, 187.520],
  ["M9", 107.540, 191.520],
  ["M9", 107.540, 195.520],
  ["M9", 107.540, 199.520],
  ["M9", 155.540, 183.520],
  ["M9", 155.540, 187.520],
  ["M9", 155.540, 191.520],
  ["M9", 155.540, 195.520],
  ["M9", 155.540, 199.520],
  ["M9", 149.540, 183.520],
  ["M9", 149.540, 187.520],
  ["M9", 149.540, 191.520],
  ["M9", 149.540, 195.520],
  ["M9", 149.540, 199.520],
  ["M9", 143.540, 183.520],
  ["M9", 143.540, 187.520],
  ["M9", 143.540, 191.520],
  ["M9", 143.540, 195.520],
  ["M9", 143.540, 199.520],
  ["M9", 197.540, 183.520],
  ["M9", 197.540, 187.520],
  ["M9", 197.540, 191.520],
  ["M9", 197.540, 195.520],
  ["M9", 197.540, 199.520],
  ["M9", 191.540, 183.520],
  ["M9", 191.540, 187.520],
  ["M9", 191.540, 191.520],
  ["M9", 191.540, 195.520],
  ["M9", 191.540, 199.520],
  ["M9", 185.540, 183.520],
  ["M9", 185.540, 187.520],
  ["M9", 185.540, 191.520],
  ["M9", 185.540, 195.520],
  ["M9", 185.540, 199.520],
  ["M9", 233.540, 183.520],
  ["M9", 233.540, 187.520],
  ["M9", 233.540, 191.520],
  ["M9", 233.540, 195.520],
  ["M9", 233.540, 199.520],
  ["M9", 227.540, 183.520],
  ["M9", 227.540, 187.520],
  ["M9", 227.540, 191.520],
  ["M9", 227.540, 195.520],
  ["M9", 227.540, 199.520],
  ["M9", 275.540, 183.520],
  ["M9", 275.540, 187.520],
  ["M9", 275.540, 191.520],
  ["M9", 275.540, 195.520],
  ["M9", 275.540, 199.520],
  ["M9", 269.540, 183.520],
  ["M9", 269.540, 187.520],
  ["M9", 269.540, 191.520],
  ["M9", 269.540, 195.520],
  ["M9", 269.540, 199.520],
  ["M9", 263.540, 183.520],
  ["M9", 263.540, 187.520],
  ["M9", 263.540, 191.520],
  ["M9", 263.540, 195.520],
  ["M9", 263.540, 199.520],
  ["M9", 317.540, 183.520],
  ["M9", 317.540, 187.520],
  ["M9", 317.540, 191.520],
  ["M9", 317.540, 195.520],
  ["M9", 317.540, 199.520],
  ["M9", 311.540, 183.520],
  ["M9", 311.540, 187.520],
  ["M9", 311.540, 191.520],
  ["M9", 311.540, 195.520],
  ["M9", 311.540, 199.520],
  ["M9", 305.540, 183.520],
  ["M9", 305.540, 187.520],
  ["M9", 305.540, 191.520],
  ["M9", 305.540, 195.520],
  ["M9", 305.540, 199.520],
  ["M9", 353.540, 183.520],
  ["M9", 353.540, 187.520],
  ["M9", 353.540, 191.520],
  ["M9", 353.540, 195.520],
  ["M9", 353.540, 199.520],
  ["M9", 347.540, 183.520],
  ["M9", 347.540, 187.520],
  ["M9", 347.540, 191.520],
  ["M9", 347.540, 195.520],
  ["M9", 347.540, 199.520],
  ["M9", 395.540, 183.520],
  ["M9", 395.540, 187.520],
  ["M9", 395.540, 191.520],
  ["M9", 395.540, 195.520],
  ["M9", 395.540, 199.520],
  ["M9", 389.540, 183.520],
  ["M9", 389.540, 187.520],
  ["M9", 389.540, 191.520],
  ["M9", 389.540, 195.520],
  ["M9", 389.540, 199.520],
  ["M9", 383.540, 183.520],
  ["M9", 383.540, 187.520],
  ["M9", 383.540, 191.520],
  ["M9", 383.540, 195.520],
  ["M9", 383.540, 199.520],
  ["M9", 437.540, 183.520],
  ["M9", 437.540, 187.520],
  ["M9", 437.540, 191.520],
  ["M9", 437.540, 195.520],
  ["M9", 437.540, 199.520],
  ["M9", 431.540, 183.520],
  ["M9", 431.540, 187.520],
  ["M9", 431.540, 191.520],
  ["M9", 431.540, 195.520],
  ["M9", 431.540, 199.520],
  ["M9", 425.540, 183.520],
  ["M9", 425.540, 187.520],
  ["M9", 425.540, 191.520],
  ["M9", 425.540, 195.520],
  ["M9", 425.540, 199.520]
]
