# from scripts/bumps.py, each bump feeding its rail's M9 strap under its 20 um pad
[power]
sources.VDD = [
  ["M9", 23.97, 16.985], ["M9", 23.97, 18.985], ["M9", 23.97, 20.985], ["M9", 23.97, 22.985], ["M9", 23.97, 24.985], ["M9", 23.97, 26.985], ["M9", 23.97, 28.985], ["M9", 23.97, 30.985], ["M9", 23.97, 32.985], ["M9", 23.97, 34.985], ["M9", 23.97, 36.985],
  ["M9", 23.97, 116.985], ["M9", 23.97, 118.985], ["M9", 23.97, 120.985], ["M9", 23.97, 122.985], ["M9", 23.97, 124.985], ["M9", 23.97, 126.985], ["M9", 23.97, 128.985], ["M9", 23.97, 130.985], ["M9", 23.97, 132.985], ["M9", 23.97, 134.985], ["M9", 23.97, 136.985],
  ["M9", 23.97, 216.985], ["M9", 23.97, 218.985], ["M9", 23.97, 220.985], ["M9", 23.97, 222.985], ["M9", 23.97, 224.985], ["M9", 23.97, 226.985], ["M9", 23.97, 228.985], ["M9", 23.97, 230.985], ["M9", 23.97, 232.985], ["M9", 23.97, 234.985], ["M9", 23.97, 236.985],
  ["M9", 23.97, 316.985], ["M9", 23.97, 318.985], ["M9", 23.97, 320.985], ["M9", 23.97, 322.985], ["M9", 23.97, 324.985], ["M9", 23.97, 326.985], ["M9", 23.97, 328.985], ["M9", 23.97, 330.985], ["M9", 23.97, 332.985], ["M9", 23.97, 334.985], ["M9", 23.97, 336.985],
  ["M9", 73.97, 66.985], ["M9", 73.97, 68.985], ["M9", 73.97, 70.985], ["M9", 73.97, 72.985], ["M9", 73.97, 74.985], ["M9", 73.97, 76.985], ["M9", 73.97, 78.985], ["M9", 73.97, 80.985], ["M9", 73.97, 82.985], ["M9", 73.97, 84.985], ["M9", 73.97, 86.985],
  ["M9", 73.97, 166.985], ["M9", 73.97, 168.985], ["M9", 73.97, 170.985], ["M9", 73.97, 172.985], ["M9", 73.97, 174.985], ["M9", 73.97, 176.985], ["M9", 73.97, 178.985], ["M9", 73.97, 180.985], ["M9", 73.97, 182.985], ["M9", 73.97, 184.985], ["M9", 73.97, 186.985],
  ["M9", 73.97, 266.985], ["M9", 73.97, 268.985], ["M9", 73.97, 270.985], ["M9", 73.97, 272.985], ["M9", 73.97, 274.985], ["M9", 73.97, 276.985], ["M9", 73.97, 278.985], ["M9", 73.97, 280.985], ["M9", 73.97, 282.985], ["M9", 73.97, 284.985], ["M9", 73.97, 286.985],
  ["M9", 123.97, 16.985], ["M9", 123.97, 18.985], ["M9", 123.97, 20.985], ["M9", 123.97, 22.985], ["M9", 123.97, 24.985], ["M9", 123.97, 26.985], ["M9", 123.97, 28.985], ["M9", 123.97, 30.985], ["M9", 123.97, 32.985], ["M9", 123.97, 34.985], ["M9", 123.97, 36.985],
  ["M9", 123.97, 116.985], ["M9", 123.97, 118.985], ["M9", 123.97, 120.985], ["M9", 123.97, 122.985], ["M9", 123.97, 124.985], ["M9", 123.97, 126.985], ["M9", 123.97, 128.985], ["M9", 123.97, 130.985], ["M9", 123.97, 132.985], ["M9", 123.97, 134.985], ["M9", 123.97, 136.985],
  ["M9", 123.97, 216.985], ["M9", 123.97, 218.985], ["M9", 123.97, 220.985], ["M9", 123.97, 222.985], ["M9", 123.97, 224.985], ["M9", 123.97, 226.985], ["M9", 123.97, 228.985], ["M9", 123.97, 230.985], ["M9", 123.97, 232.985], ["M9", 123.97, 234.985], ["M9", 123.97, 236.985],
  ["M9", 123.97, 316.985], ["M9", 123.97, 318.985], ["M9", 123.97, 320.985], ["M9", 123.97, 322.985], ["M9", 123.97, 324.985], ["M9", 123.97, 326.985], ["M9", 123.97, 328.985], ["M9", 123.97, 330.985], ["M9", 123.97, 332.985], ["M9", 123.97, 334.985], ["M9", 123.97, 336.985],
  ["M9", 173.97, 66.985], ["M9", 173.97, 68.985], ["M9", 173.97, 70.985], ["M9", 173.97, 72.985], ["M9", 173.97, 74.985], ["M9", 173.97, 76.985], ["M9", 173.97, 78.985], ["M9", 173.97, 80.985], ["M9", 173.97, 82.985], ["M9", 173.97, 84.985], ["M9", 173.97, 86.985],
  ["M9", 173.97, 166.985], ["M9", 173.97, 168.985], ["M9", 173.97, 170.985], ["M9", 173.97, 172.985], ["M9", 173.97, 174.985], ["M9", 173.97, 176.985], ["M9", 173.97, 178.985], ["M9", 173.97, 180.985], ["M9", 173.97, 182.985], ["M9", 173.97, 184.985], ["M9", 173.97, 186.985],
  ["M9", 173.97, 266.985], ["M9", 173.97, 268.985], ["M9", 173.97, 270.985], ["M9", 173.97, 272.985], ["M9", 173.97, 274.985], ["M9", 173.97, 276.985], ["M9", 173.97, 278.985], ["M9", 173.97, 280.985], ["M9", 173.97, 282.985], ["M9", 173.97, 284.985], ["M9", 173.97, 286.985],
  ["M9", 223.97, 16.985], ["M9", 223.97, 18.985], ["M9", 223.97, 20.985], ["M9", 223.97, 22.985], ["M9", 223.97, 24.985], ["M9", 223.97, 26.985], ["M9", 223.97, 28.985], ["M9", 223.97, 30.985], ["M9", 223.97, 32.985], ["M9", 223.97, 34.985], ["M9", 223.97, 36.985],
  ["M9", 223.97, 116.985], ["M9", 223.97, 118.985], ["M9", 223.97, 120.985], ["M9", 223.97, 122.985], ["M9", 223.97, 124.985], ["M9", 223.97, 126.985], ["M9", 223.97, 128.985], ["M9", 223.97, 130.985], ["M9", 223.97, 132.985], ["M9", 223.97, 134.985], ["M9", 223.97, 136.985],
  ["M9", 223.97, 216.985], ["M9", 223.97, 218.985], ["M9", 223.97, 220.985], ["M9", 223.97, 222.985], ["M9", 223.97, 224.985], ["M9", 223.97, 226.985], ["M9", 223.97, 228.985], ["M9", 223.97, 230.985], ["M9", 223.97, 232.985], ["M9", 223.97, 234.985], ["M9", 223.97, 236.985],
  ["M9", 223.97, 316.985], ["M9", 223.97, 318.985], ["M9", 223.97, 320.985], ["M9", 223.97, 322.985], ["M9", 223.97, 324.985], ["M9", 223.97, 326.985], ["M9", 223.97, 328.985], ["M9", 223.97, 330.985], ["M9", 223.97, 332.985], ["M9", 223.97, 334.985], ["M9", 223.97, 336.985],
  ["M9", 273.97, 66.985], ["M9", 273.97, 68.985], ["M9", 273.97, 70.985], ["M9", 273.97, 72.985], ["M9", 273.97, 74.985], ["M9", 273.97, 76.985], ["M9", 273.97, 78.985], ["M9", 273.97, 80.985], ["M9", 273.97, 82.985], ["M9", 273.97, 84.985], ["M9", 273.97, 86.985],
  ["M9", 273.97, 166.985], ["M9", 273.97, 168.985], ["M9", 273.97, 170.985], ["M9", 273.97, 172.985], ["M9", 273.97, 174.985], ["M9", 273.97, 176.985], ["M9", 273.97, 178.985], ["M9", 273.97, 180.985], ["M9", 273.97, 182.985], ["M9", 273.97, 184.985], ["M9", 273.97, 186.985],
  ["M9", 273.97, 266.985], ["M9", 273.97, 268.985], ["M9", 273.97, 270.985], ["M9", 273.97, 272.985], ["M9", 273.97, 274.985], ["M9", 273.97, 276.985], ["M9", 273.97, 278.985], ["M9", 273.97, 280.985], ["M9", 273.97, 282.985], ["M9", 273.97, 284.985], ["M9", 273.97, 286.985],
  ["M9", 323.97, 16.985], ["M9", 323.97, 18.985], ["M9", 323.97, 20.985], ["M9", 323.97, 22.985], ["M9", 323.97, 24.985], ["M9", 323.97, 26.985], ["M9", 323.97, 28.985], ["M9", 323.97, 30.985], ["M9", 323.97, 32.985], ["M9", 323.97, 34.985], ["M9", 323.97, 36.985],
  ["M9", 323.97, 116.985], ["M9", 323.97, 118.985], ["M9", 323.97, 120.985], ["M9", 323.97, 122.985], ["M9", 323.97, 124.985], ["M9", 323.97, 126.985], ["M9", 323.97, 128.985], ["M9", 323.97, 130.985], ["M9", 323.97, 132.985], ["M9", 323.97, 134.985], ["M9", 323.97, 136.985],
  ["M9", 323.97, 216.985], ["M9", 323.97, 218.985], ["M9", 323.97, 220.985], ["M9", 323.97, 222.985], ["M9", 323.97, 224.985], ["M9", 323.97, 226.985], ["M9", 323.97, 228.985], ["M9", 323.97, 230.985], ["M9", 323.97, 232.985], ["M9", 323.97, 234.985], ["M9", 323.97, 236.985],
  ["M9", 323.97, 316.985], ["M9", 323.97, 318.985], ["M9", 323.97, 320.985], ["M9", 323.97, 322.985], ["M9", 323.97, 324.985], ["M9", 323.97, 326.985], ["M9", 323.97, 328.985], ["M9", 323.97, 330.985], ["M9", 323.97, 332.985], ["M9", 323.97, 334.985], ["M9", 323.97, 336.985],
  ["M9", 373.97, 66.985], ["M9", 373.97, 68.985], ["M9", 373.97, 70.985], ["M9", 373.97, 72.985], ["M9", 373.97, 74.985], ["M9", 373.97, 76.985], ["M9", 373.97, 78.985], ["M9", 373.97, 80.985], ["M9", 373.97, 82.985], ["M9", 373.97, 84.985], ["M9", 373.97, 86.985],
  ["M9", 373.97, 166.985], ["M9", 373.97, 168.985], ["M9", 373.97, 170.985], ["M9", 373.97, 172.985], ["M9", 373.97, 174.985], ["M9", 373.97, 176.985], ["M9", 373.97, 178.985], ["M9", 373.97, 180.985], ["M9", 373.97, 182.985], ["M9", 373.97, 184.985], ["M9", 373.97, 186.985],
  ["M9", 373.97, 266.985], ["M9", 373.97, 268.985], ["M9", 373.97, 270.985], ["M9", 373.97, 272.985], ["M9", 373.97, 274.985], ["M9", 373.97, 276.985], ["M9", 373.97, 278.985], ["M9", 373.97, 280.985], ["M9", 373.97, 282.985], ["M9", 373.97, 284.985], ["M9", 373.97, 286.985],
  ["M9", 423.97, 16.985], ["M9", 423.97, 18.985], ["M9", 423.97, 20.985], ["M9", 423.97, 22.985], ["M9", 423.97, 24.985], ["M9", 423.97, 26.985], ["M9", 423.97, 28.985], ["M9", 423.97, 30.985], ["M9", 423.97, 32.985], ["M9", 423.97, 34.985], ["M9", 423.97, 36.985],
  ["M9", 423.97, 116.985], ["M9", 423.97, 118.985], ["M9", 423.97, 120.985], ["M9", 423.97, 122.985], ["M9", 423.97, 124.985], ["M9", 423.97, 126.985], ["M9", 423.97, 128.985], ["M9", 423.97, 130.985], ["M9", 423.97, 132.985], ["M9", 423.97, 134.985], ["M9", 423.97, 136.985],
  ["M9", 423.97, 216.985], ["M9", 423.97, 218.985], ["M9", 423.97, 220.985], ["M9", 423.97, 222.985], ["M9", 423.97, 224.985], ["M9", 423.97, 226.985], ["M9", 423.97, 228.985], ["M9", 423.97, 230.985], ["M9", 423.97, 232.985], ["M9", 423.97, 234.985], ["M9", 423.97, 236.985],
  ["M9", 423.97, 316.985], ["M9", 423.97, 318.985], ["M9", 423.97, 320.985], ["M9", 423.97, 322.985], ["M9", 423.97, 324.985], ["M9", 423.97, 326.985], ["M9", 423.97, 328.985], ["M9", 423.97, 330.985], ["M9", 423.97, 332.985], ["M9", 423.97, 334.985], ["M9", 423.97, 336.985],
  ["M9", 473.97, 66.985], ["M9", 473.97, 68.985], ["M9", 473.97, 70.985], ["M9", 473.97, 72.985], ["M9", 473.97, 74.985], ["M9", 473.97, 76.985], ["M9", 473.97, 78.985], ["M9", 473.97, 80.985], ["M9", 473.97, 82.985], ["M9", 473.97, 84.985], ["M9", 473.97, 86.985],
  ["M9", 473.97, 166.985], ["M9", 473.97, 168.985], ["M9", 473.97, 170.985], ["M9", 473.97, 172.985], ["M9", 473.97, 174.985], ["M9", 473.97, 176.985], ["M9", 473.97, 178.985], ["M9", 473.97, 180.985], ["M9", 473.97, 182.985], ["M9", 473.97, 184.985], ["M9", 473.97, 186.985],
  ["M9", 473.97, 266.985], ["M9", 473.97, 268.985], ["M9", 473.97, 270.985], ["M9", 473.97, 272.985], ["M9", 473.97, 274.985], ["M9", 473.97, 276.985], ["M9", 473.97, 278.985], ["M9", 473.97, 280.985], ["M9", 473.97, 282.985], ["M9", 473.97, 284.985], ["M9", 473.97, 286.985],
  ["M9", 523.97, 16.985], ["M9", 523.97, 18.985], ["M9", 523.97, 20.985], ["M9", 523.97, 22.985], ["M9", 523.97, 24.985], ["M9", 523.97, 26.985], ["M9", 523.97, 28.985], ["M9", 523.97, 30.985], ["M9", 523.97, 32.985], ["M9", 523.97, 34.985], ["M9", 523.97, 36.985],
  ["M9", 523.97, 116.985], ["M9", 523.97, 118.985], ["M9", 523.97, 120.985], ["M9", 523.97, 122.985], ["M9", 523.97, 124.985], ["M9", 523.97, 126.985], ["M9", 523.97, 128.985], ["M9", 523.97, 130.985], ["M9", 523.97, 132.985], ["M9", 523.97, 134.985], ["M9", 523.97, 136.985],
  ["M9", 523.97, 216.985], ["M9", 523.97, 218.985], ["M9", 523.97, 220.985], ["M9", 523.97, 222.985], ["M9", 523.97, 224.985], ["M9", 523.97, 226.985], ["M9", 523.97, 228.985], ["M9", 523.97, 230.985], ["M9", 523.97, 232.985], ["M9", 523.97, 234.985], ["M9", 523.97, 236.985],
  ["M9", 523.97, 316.985], ["M9", 523.97, 318.985], ["M9", 523.97, 320.985], ["M9", 523.97, 322.985], ["M9", 523.97, 324.985], ["M9", 523.97, 326.985], ["M9", 523.97, 328.985], ["M9", 523.97, 330.985], ["M9", 523.97, 332.985], ["M9", 523.97, 334.985], ["M9", 523.97, 336.985],
  ["M9", 573.97, 66.985], ["M9", 573.97, 68.985], ["M9", 573.97, 70.985], ["M9", 573.97, 72.985], ["M9", 573.97, 74.985], ["M9", 573.97, 76.985], ["M9", 573.97, 78.985], ["M9", 573.97, 80.985], ["M9", 573.97, 82.985], ["M9", 573.97, 84.985], ["M9", 573.97, 86.985],
  ["M9", 573.97, 166.985], ["M9", 573.97, 168.985], ["M9", 573.97, 170.985], ["M9", 573.97, 172.985], ["M9", 573.97, 174.985], ["M9", 573.97, 176.985], ["M9", 573.97, 178.985], ["M9", 573.97, 180.985], ["M9", 573.97, 182.985], ["M9", 573.97, 184.985], ["M9", 573.97, 186.985],
  ["M9", 573.97, 266.985], ["M9", 573.97, 268.985], ["M9", 573.97, 270.985], ["M9", 573.97, 272.985], ["M9", 573.97, 274.985], ["M9", 573.97, 276.985], ["M9", 573.97, 278.985], ["M9", 573.97, 280.985], ["M9", 573.97, 282.985], ["M9", 573.97, 284.985], ["M9", 573.97, 286.985],
  ["M9", 623.97, 16.985], ["M9", 623.97, 18.985], ["M9", 623.97, 20.985], ["M9", 623.97, 22.985], ["M9", 623.97, 24.985], ["M9", 623.97, 26.985], ["M9", 623.97, 28.985], ["M9", 623.97, 30.985], ["M9", 623.97, 32.985], ["M9", 623.97, 34.985], ["M9", 623.97, 36.985],
  ["M9", 623.97, 116.985], ["M9", 623.97, 118.985], ["M9", 623.97, 120.985], ["M9", 623.97, 122.985], ["M9", 623.97, 124.985], ["M9", 623.97, 126.985], ["M9", 623.97, 128.985], ["M9", 623.97, 130.985], ["M9", 623.97, 132.985], ["M9", 623.97, 134.985], ["M9", 623.97, 136.985],
  ["M9", 623.97, 216.985], ["M9", 623.97, 218.985], ["M9", 623.97, 220.985], ["M9", 623.97, 222.985], ["M9", 623.97, 224.985], ["M9", 623.97, 226.985], ["M9", 623.97, 228.985], ["M9", 623.97, 230.985], ["M9", 623.97, 232.985], ["M9", 623.97, 234.985], ["M9", 623.97, 236.985],
  ["M9", 623.97, 316.985], ["M9", 623.97, 318.985], ["M9", 623.97, 320.985], ["M9", 623.97, 322.985], ["M9", 623.97, 324.985], ["M9", 623.97, 326.985], ["M9", 623.97, 328.985], ["M9", 623.97, 330.985], ["M9", 623.97, 332.985], ["M9", 623.97, 334.985], ["M9", 623.97, 336.985],
  ["M9", 673.97, 66.985], ["M9", 673.97, 68.985], ["M9", 673.97, 70.985], ["M9", 673.97, 72.985], ["M9", 673.97, 74.985], ["M9", 673.97, 76.985], ["M9", 673.97, 78.985], ["M9", 673.97, 80.985], ["M9", 673.97, 82.985], ["M9", 673.97, 84.985], ["M9", 673.97, 86.985],
  ["M9", 673.97, 166.985], ["M9", 673.97, 168.985], ["M9", 673.97, 170.985], ["M9", 673.97, 172.985], ["M9", 673.97, 174.985], ["M9", 673.97, 176.985], ["M9", 673.97, 178.985], ["M9", 673.97, 180.985], ["M9", 673.97, 182.985], ["M9", 673.97, 184.985], ["M9", 673.97, 186.985],
  ["M9", 673.97, 266.985], ["M9", 673.97, 268.985], ["M9", 673.97, 270.985], ["M9", 673.97, 272.985], ["M9", 673.97, 274.985], ["M9", 673.97, 276.985], ["M9", 673.97, 278.985], ["M9", 673.97, 280.985], ["M9", 673.97, 282.985], ["M9", 673.97, 284.985], ["M9", 673.97, 286.985],
]
sources.VSS = [
  ["M9", 33.97, 66.985], ["M9", 33.97, 68.985], ["M9", 33.97, 70.985], ["M9", 33.97, 72.985], ["M9", 33.97, 74.985], ["M9", 33.97, 76.985], ["M9", 33.97, 78.985], ["M9", 33.97, 80.985], ["M9", 33.97, 82.985], ["M9", 33.97, 84.985], ["M9", 33.97, 86.985],
  ["M9", 33.97, 166.985], ["M9", 33.97, 168.985], ["M9", 33.97, 170.985], ["M9", 33.97, 172.985], ["M9", 33.97, 174.985], ["M9", 33.97, 176.985], ["M9", 33.97, 178.985], ["M9", 33.97, 180.985], ["M9", 33.97, 182.985], ["M9", 33.97, 184.985], ["M9", 33.97, 186.985],
  ["M9", 33.97, 266.985], ["M9", 33.97, 268.985], ["M9", 33.97, 270.985], ["M9", 33.97, 272.985], ["M9", 33.97, 274.985], ["M9", 33.97, 276.985], ["M9", 33.97, 278.985], ["M9", 33.97, 280.985], ["M9", 33.97, 282.985], ["M9", 33.97, 284.985], ["M9", 33.97, 286.985],
  ["M9", 83.97, 16.985], ["M9", 83.97, 18.985], ["M9", 83.97, 20.985], ["M9", 83.97, 22.985], ["M9", 83.97, 24.985], ["M9", 83.97, 26.985], ["M9", 83.97, 28.985], ["M9", 83.97, 30.985], ["M9", 83.97, 32.985], ["M9", 83.97, 34.985], ["M9", 83.97, 36.985],
  ["M9", 83.97, 116.985], ["M9", 83.97, 118.985], ["M9", 83.97, 120.985], ["M9", 83.97, 122.985], ["M9", 83.97, 124.985], ["M9", 83.97, 126.985], ["M9", 83.97, 128.985], ["M9", 83.97, 130.985], ["M9", 83.97, 132.985], ["M9", 83.97, 134.985], ["M9", 83.97, 136.985],
  ["M9", 83.97, 216.985], ["M9", 83.97, 218.985], ["M9", 83.97, 220.985], ["M9", 83.97, 222.985], ["M9", 83.97, 224.985], ["M9", 83.97, 226.985], ["M9", 83.97, 228.985], ["M9", 83.97, 230.985], ["M9", 83.97, 232.985], ["M9", 83.97, 234.985], ["M9", 83.97, 236.985],
  ["M9", 83.97, 316.985], ["M9", 83.97, 318.985], ["M9", 83.97, 320.985], ["M9", 83.97, 322.985], ["M9", 83.97, 324.985], ["M9", 83.97, 326.985], ["M9", 83.97, 328.985], ["M9", 83.97, 330.985], ["M9", 83.97, 332.985], ["M9", 83.97, 334.985], ["M9", 83.97, 336.985],
  ["M9", 133.97, 66.985], ["M9", 133.97, 68.985], ["M9", 133.97, 70.985], ["M9", 133.97, 72.985], ["M9", 133.97, 74.985], ["M9", 133.97, 76.985], ["M9", 133.97, 78.985], ["M9", 133.97, 80.985], ["M9", 133.97, 82.985], ["M9", 133.97, 84.985], ["M9", 133.97, 86.985],
  ["M9", 133.97, 166.985], ["M9", 133.97, 168.985], ["M9", 133.97, 170.985], ["M9", 133.97, 172.985], ["M9", 133.97, 174.985], ["M9", 133.97, 176.985], ["M9", 133.97, 178.985], ["M9", 133.97, 180.985], ["M9", 133.97, 182.985], ["M9", 133.97, 184.985], ["M9", 133.97, 186.985],
  ["M9", 133.97, 266.985], ["M9", 133.97, 268.985], ["M9", 133.97, 270.985], ["M9", 133.97, 272.985], ["M9", 133.97, 274.985], ["M9", 133.97, 276.985], ["M9", 133.97, 278.985], ["M9", 133.97, 280.985], ["M9", 133.97, 282.985], ["M9", 133.97, 284.985], ["M9", 133.97, 286.985],
  ["M9", 183.97, 16.985], ["M9", 183.97, 18.985], ["M9", 183.97, 20.985], ["M9", 183.97, 22.985], ["M9", 183.97, 24.985], ["M9", 183.97, 26.985], ["M9", 183.97, 28.985], ["M9", 183.97, 30.985], ["M9", 183.97, 32.985], ["M9", 183.97, 34.985], ["M9", 183.97, 36.985],
  ["M9", 183.97, 116.985], ["M9", 183.97, 118.985], ["M9", 183.97, 120.985], ["M9", 183.97, 122.985], ["M9", 183.97, 124.985], ["M9", 183.97, 126.985], ["M9", 183.97, 128.985], ["M9", 183.97, 130.985], ["M9", 183.97, 132.985], ["M9", 183.97, 134.985], ["M9", 183.97, 136.985],
  ["M9", 183.97, 216.985], ["M9", 183.97, 218.985], ["M9", 183.97, 220.985], ["M9", 183.97, 222.985], ["M9", 183.97, 224.985], ["M9", 183.97, 226.985], ["M9", 183.97, 228.985], ["M9", 183.97, 230.985], ["M9", 183.97, 232.985], ["M9", 183.97, 234.985], ["M9", 183.97, 236.985],
  ["M9", 183.97, 316.985], ["M9", 183.97, 318.985], ["M9", 183.97, 320.985], ["M9", 183.97, 322.985], ["M9", 183.97, 324.985], ["M9", 183.97, 326.985], ["M9", 183.97, 328.985], ["M9", 183.97, 330.985], ["M9", 183.97, 332.985], ["M9", 183.97, 334.985], ["M9", 183.97, 336.985],
  ["M9", 233.97, 66.985], ["M9", 233.97, 68.985], ["M9", 233.97, 70.985], ["M9", 233.97, 72.985], ["M9", 233.97, 74.985], ["M9", 233.97, 76.985], ["M9", 233.97, 78.985], ["M9", 233.97, 80.985], ["M9", 233.97, 82.985], ["M9", 233.97, 84.985], ["M9", 233.97, 86.985],
  ["M9", 233.97, 166.985], ["M9", 233.97, 168.985], ["M9", 233.97, 170.985], ["M9", 233.97, 172.985], ["M9", 233.97, 174.985], ["M9", 233.97, 176.985], ["M9", 233.97, 178.985], ["M9", 233.97, 180.985], ["M9", 233.97, 182.985], ["M9", 233.97, 184.985], ["M9", 233.97, 186.985],
  ["M9", 233.97, 266.985], ["M9", 233.97, 268.985], ["M9", 233.97, 270.985], ["M9", 233.97, 272.985], ["M9", 233.97, 274.985], ["M9", 233.97, 276.985], ["M9", 233.97, 278.985], ["M9", 233.97, 280.985], ["M9", 233.97, 282.985], ["M9", 233.97, 284.985], ["M9", 233.97, 286.985],
  ["M9", 283.97, 16.985], ["M9", 283.97, 18.985], ["M9", 283.97, 20.985], ["M9", 283.97, 22.985], ["M9", 283.97, 24.985], ["M9", 283.97, 26.985], ["M9", 283.97, 28.985], ["M9", 283.97, 30.985], ["M9", 283.97, 32.985], ["M9", 283.97, 34.985], ["M9", 283.97, 36.985],
  ["M9", 283.97, 116.985], ["M9", 283.97, 118.985], ["M9", 283.97, 120.985], ["M9", 283.97, 122.985], ["M9", 283.97, 124.985], ["M9", 283.97, 126.985], ["M9", 283.97, 128.985], ["M9", 283.97, 130.985], ["M9", 283.97, 132.985], ["M9", 283.97, 134.985], ["M9", 283.97, 136.985],
  ["M9", 283.97, 216.985], ["M9", 283.97, 218.985], ["M9", 283.97, 220.985], ["M9", 283.97, 222.985], ["M9", 283.97, 224.985], ["M9", 283.97, 226.985], ["M9", 283.97, 228.985], ["M9", 283.97, 230.985], ["M9", 283.97, 232.985], ["M9", 283.97, 234.985], ["M9", 283.97, 236.985],
  ["M9", 283.97, 316.985], ["M9", 283.97, 318.985], ["M9", 283.97, 320.985], ["M9", 283.97, 322.985], ["M9", 283.97, 324.985], ["M9", 283.97, 326.985], ["M9", 283.97, 328.985], ["M9", 283.97, 330.985], ["M9", 283.97, 332.985], ["M9", 283.97, 334.985], ["M9", 283.97, 336.985],
  ["M9", 333.97, 66.985], ["M9", 333.97, 68.985], ["M9", 333.97, 70.985], ["M9", 333.97, 72.985], ["M9", 333.97, 74.985], ["M9", 333.97, 76.985], ["M9", 333.97, 78.985], ["M9", 333.97, 80.985], ["M9", 333.97, 82.985], ["M9", 333.97, 84.985], ["M9", 333.97, 86.985],
  ["M9", 333.97, 166.985], ["M9", 333.97, 168.985], ["M9", 333.97, 170.985], ["M9", 333.97, 172.985], ["M9", 333.97, 174.985], ["M9", 333.97, 176.985], ["M9", 333.97, 178.985], ["M9", 333.97, 180.985], ["M9", 333.97, 182.985], ["M9", 333.97, 184.985], ["M9", 333.97, 186.985],
  ["M9", 333.97, 266.985], ["M9", 333.97, 268.985], ["M9", 333.97, 270.985], ["M9", 333.97, 272.985], ["M9", 333.97, 274.985], ["M9", 333.97, 276.985], ["M9", 333.97, 278.985], ["M9", 333.97, 280.985], ["M9", 333.97, 282.985], ["M9", 333.97, 284.985], ["M9", 333.97, 286.985],
  ["M9", 383.97, 16.985], ["M9", 383.97, 18.985], ["M9", 383.97, 20.985], ["M9", 383.97, 22.985], ["M9", 383.97, 24.985], ["M9", 383.97, 26.985], ["M9", 383.97, 28.985], ["M9", 383.97, 30.985], ["M9", 383.97, 32.985], ["M9", 383.97, 34.985], ["M9", 383.97, 36.985],
  ["M9", 383.97, 116.985], ["M9", 383.97, 118.985], ["M9", 383.97, 120.985], ["M9", 383.97, 122.985], ["M9", 383.97, 124.985], ["M9", 383.97, 126.985], ["M9", 383.97, 128.985], ["M9", 383.97, 130.985], ["M9", 383.97, 132.985], ["M9", 383.97, 134.985], ["M9", 383.97, 136.985],
  ["M9", 383.97, 216.985], ["M9", 383.97, 218.985], ["M9", 383.97, 220.985], ["M9", 383.97, 222.985], ["M9", 383.97, 224.985], ["M9", 383.97, 226.985], ["M9", 383.97, 228.985], ["M9", 383.97, 230.985], ["M9", 383.97, 232.985], ["M9", 383.97, 234.985], ["M9", 383.97, 236.985],
  ["M9", 383.97, 316.985], ["M9", 383.97, 318.985], ["M9", 383.97, 320.985], ["M9", 383.97, 322.985], ["M9", 383.97, 324.985], ["M9", 383.97, 326.985], ["M9", 383.97, 328.985], ["M9", 383.97, 330.985], ["M9", 383.97, 332.985], ["M9", 383.97, 334.985], ["M9", 383.97, 336.985],
  ["M9", 433.97, 66.985], ["M9", 433.97, 68.985], ["M9", 433.97, 70.985], ["M9", 433.97, 72.985], ["M9", 433.97, 74.985], ["M9", 433.97, 76.985], ["M9", 433.97, 78.985], ["M9", 433.97, 80.985], ["M9", 433.97, 82.985], ["M9", 433.97, 84.985], ["M9", 433.97, 86.985],
  ["M9", 433.97, 166.985], ["M9", 433.97, 168.985], ["M9", 433.97, 170.985], ["M9", 433.97, 172.985], ["M9", 433.97, 174.985], ["M9", 433.97, 176.985], ["M9", 433.97, 178.985], ["M9", 433.97, 180.985], ["M9", 433.97, 182.985], ["M9", 433.97, 184.985], ["M9", 433.97, 186.985],
  ["M9", 433.97, 266.985], ["M9", 433.97, 268.985], ["M9", 433.97, 270.985], ["M9", 433.97, 272.985], ["M9", 433.97, 274.985], ["M9", 433.97, 276.985], ["M9", 433.97, 278.985], ["M9", 433.97, 280.985], ["M9", 433.97, 282.985], ["M9", 433.97, 284.985], ["M9", 433.97, 286.985],
  ["M9", 483.97, 16.985], ["M9", 483.97, 18.985], ["M9", 483.97, 20.985], ["M9", 483.97, 22.985], ["M9", 483.97, 24.985], ["M9", 483.97, 26.985], ["M9", 483.97, 28.985], ["M9", 483.97, 30.985], ["M9", 483.97, 32.985], ["M9", 483.97, 34.985], ["M9", 483.97, 36.985],
  ["M9", 483.97, 116.985], ["M9", 483.97, 118.985], ["M9", 483.97, 120.985], ["M9", 483.97, 122.985], ["M9", 483.97, 124.985], ["M9", 483.97, 126.985], ["M9", 483.97, 128.985], ["M9", 483.97, 130.985], ["M9", 483.97, 132.985], ["M9", 483.97, 134.985], ["M9", 483.97, 136.985],
  ["M9", 483.97, 216.985], ["M9", 483.97, 218.985], ["M9", 483.97, 220.985], ["M9", 483.97, 222.985], ["M9", 483.97, 224.985], ["M9", 483.97, 226.985], ["M9", 483.97, 228.985], ["M9", 483.97, 230.985], ["M9", 483.97, 232.985], ["M9", 483.97, 234.985], ["M9", 483.97, 236.985],
  ["M9", 483.97, 316.985], ["M9", 483.97, 318.985], ["M9", 483.97, 320.985], ["M9", 483.97, 322.985], ["M9", 483.97, 324.985], ["M9", 483.97, 326.985], ["M9", 483.97, 328.985], ["M9", 483.97, 330.985], ["M9", 483.97, 332.985], ["M9", 483.97, 334.985], ["M9", 483.97, 336.985],
  ["M9", 533.97, 66.985], ["M9", 533.97, 68.985], ["M9", 533.97, 70.985], ["M9", 533.97, 72.985], ["M9", 533.97, 74.985], ["M9", 533.97, 76.985], ["M9", 533.97, 78.985], ["M9", 533.97, 80.985], ["M9", 533.97, 82.985], ["M9", 533.97, 84.985], ["M9", 533.97, 86.985],
  ["M9", 533.97, 166.985], ["M9", 533.97, 168.985], ["M9", 533.97, 170.985], ["M9", 533.97, 172.985], ["M9", 533.97, 174.985], ["M9", 533.97, 176.985], ["M9", 533.97, 178.985], ["M9", 533.97, 180.985], ["M9", 533.97, 182.985], ["M9", 533.97, 184.985], ["M9", 533.97, 186.985],
  ["M9", 533.97, 266.985], ["M9", 533.97, 268.985], ["M9", 533.97, 270.985], ["M9", 533.97, 272.985], ["M9", 533.97, 274.985], ["M9", 533.97, 276.985], ["M9", 533.97, 278.985], ["M9", 533.97, 280.985], ["M9", 533.97, 282.985], ["M9", 533.97, 284.985], ["M9", 533.97, 286.985],
  ["M9", 583.97, 16.985], ["M9", 583.97, 18.985], ["M9", 583.97, 20.985], ["M9", 583.97, 22.985], ["M9", 583.97, 24.985], ["M9", 583.97, 26.985], ["M9", 583.97, 28.985], ["M9", 583.97, 30.985], ["M9", 583.97, 32.985], ["M9", 583.97, 34.985], ["M9", 583.97, 36.985],
  ["M9", 583.97, 116.985], ["M9", 583.97, 118.985], ["M9", 583.97, 120.985], ["M9", 583.97, 122.985], ["M9", 583.97, 124.985], ["M9", 583.97, 126.985], ["M9", 583.97, 128.985], ["M9", 583.97, 130.985], ["M9", 583.97, 132.985], ["M9", 583.97, 134.985], ["M9", 583.97, 136.985],
  ["M9", 583.97, 216.985], ["M9", 583.97, 218.985], ["M9", 583.97, 220.985], ["M9", 583.97, 222.985], ["M9", 583.97, 224.985], ["M9", 583.97, 226.985], ["M9", 583.97, 228.985], ["M9", 583.97, 230.985], ["M9", 583.97, 232.985], ["M9", 583.97, 234.985], ["M9", 583.97, 236.985],
  ["M9", 583.97, 316.985], ["M9", 583.97, 318.985], ["M9", 583.97, 320.985], ["M9", 583.97, 322.985], ["M9", 583.97, 324.985], ["M9", 583.97, 326.985], ["M9", 583.97, 328.985], ["M9", 583.97, 330.985], ["M9", 583.97, 332.985], ["M9", 583.97, 334.985], ["M9", 583.97, 336.985],
  ["M9", 633.97, 66.985], ["M9", 633.97, 68.985], ["M9", 633.97, 70.985], ["M9", 633.97, 72.985], ["M9", 633.97, 74.985], ["M9", 633.97, 76.985], ["M9", 633.97, 78.985], ["M9", 633.97, 80.985], ["M9", 633.97, 82.985], ["M9", 633.97, 84.985], ["M9", 633.97, 86.985],
  ["M9", 633.97, 166.985], ["M9", 633.97, 168.985], ["M9", 633.97, 170.985], ["M9", 633.97, 172.985], ["M9", 633.97, 174.985], ["M9", 633.97, 176.985], ["M9", 633.97, 178.985], ["M9", 633.97, 180.985], ["M9", 633.97, 182.985], ["M9", 633.97, 184.985], ["M9", 633.97, 186.985],
  ["M9", 633.97, 266.985], ["M9", 633.97, 268.985], ["M9", 633.97, 270.985], ["M9", 633.97, 272.985], ["M9", 633.97, 274.985], ["M9", 633.97, 276.985], ["M9", 633.97, 278.985], ["M9", 633.97, 280.985], ["M9", 633.97, 282.985], ["M9", 633.97, 284.985], ["M9", 633.97, 286.985],
  ["M9", 683.97, 16.985], ["M9", 683.97, 18.985], ["M9", 683.97, 20.985], ["M9", 683.97, 22.985], ["M9", 683.97, 24.985], ["M9", 683.97, 26.985], ["M9", 683.97, 28.985], ["M9", 683.97, 30.985], ["M9", 683.97, 32.985], ["M9", 683.97, 34.985], ["M9", 683.97, 36.985],
  ["M9", 683.97, 116.985], ["M9", 683.97, 118.985], ["M9", 683.97, 120.985], ["M9", 683.97, 122.985], ["M9", 683.97, 124.985], ["M9", 683.97, 126.985], ["M9", 683.97, 128.985], ["M9", 683.97, 130.985], ["M9", 683.97, 132.985], ["M9", 683.97, 134.985], ["M9", 683.97, 136.985],
  ["M9", 683.97, 216.985], ["M9", 683.97, 218.985], ["M9", 683.97, 220.985], ["M9", 683.97, 222.985], ["M9", 683.97, 224.985], ["M9", 683.97, 226.985], ["M9", 683.97, 228.985], ["M9", 683.97, 230.985], ["M9", 683.97, 232.985], ["M9", 683.97, 234.985], ["M9", 683.97, 236.985],
  ["M9", 683.97, 316.985], ["M9", 683.97, 318.985], ["M9", 683.97, 320.985], ["M9", 683.97, 322.985], ["M9", 683.97, 324.985], ["M9", 683.97, 326.985], ["M9", 683.97, 328.985], ["M9", 683.97, 330.985], ["M9", 683.97, 332.985], ["M9", 683.97, 334.985], ["M9", 683.97, 336.985],
]
