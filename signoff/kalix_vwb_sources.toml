[power]
sources.VDD = [
  ["M9", 12.400, 27.280],
  ["M9", 12.400, 31.280],
  ["M9", 12.400, 35.280],
  ["M9", 12.400, 39.280],
  ["M9", 12.400, 43.280],
  ["M9", 62.400, 27.280],
  ["M9", 62.400, 31.280],
  ["M9", 62.400, 35.280],
  ["M9", 62.400, 39.280],
  ["M9", 62.400, 43.280],
  ["M9", 112.400, 27.280],
  ["M9", 112.400, 31.280],
  ["M9", 112.400, 35.280],
  ["M9", 112.400, 39.280],
  ["M9", 112.400, 43.280],
  ["M9", 162.400, 27.280],
  ["M9", 162.400, 31.280],
  ["M9", 162.400, 35.280],
  ["M9", 162.400, 39.280],
  ["M9", 162.400, 43.280],
  ["M9", 212.400, 27.280],
  ["M9", 212.400, 31.280],
  ["M9", 212.400, 35.280],
  ["M9", 212.400, 39.280],
  ["M9", 212.400, 43.280],
  ["M9", 262.400, 27.280],
  ["M9", 262.400, 31.280],
  ["M9", 262.400, 35.280],
  ["M9", 262.400, 39.280],
  ["M9", 262.400, 43.280],
  ["M9", 312.400, 27.280],
  ["M9", 312.400, 31.280],
  ["M9", 312.400, 35.280],
  ["M9", 312.400, 39.280],
  ["M9", 312.400, 43.280],
  ["M9", 362.400, 27.280],
  ["M9", 362.400, 31.280],
  ["M9", 362.400, 35.280],
  ["M9", 362.400, 39.280],
  ["M9", 362.400, 43.280],
  ["M9", 412.400, 27.280],
  ["M9", 412.400, 31.280],
  ["M9", 412.400, 35.280],
  ["M9", 412.400, 39.280],
  ["M9", 412.400, 43.280],
  ["M9", 12.400, 77.280],
  ["M9", 12.400, 81.280],
  ["M9", 12.400, 85.280],
  ["M9", 12.400, 89.280],
  ["M9", 12.400, 93.280],
  ["M9", 62.400, 77.280],
  ["M9", 62.400, 81.280],
  ["M9", 62.400, 85.280],
  ["M9", 62.400, 89.280],
  ["M9", 62.400, 93.280],
  ["M9", 112.400, 77.280],
  ["M9", 112.400, 81.280],
  ["M9", 112.400, 85.280],
  ["M9", 112.400, 89.280],
  ["M9", 112.400, 93.280],
  ["M9", 162.400, 77.280],
  ["M9", 162.400, 81.280],
  ["M9", 162.400, 85.280],
  ["M9", 162.400, 89.280],
  ["M9", 162.400, 93.280],
  ["M9", 212.400, 77.280],
  ["M9", 212.400, 81.280],
  ["M9", 212.400, 85.280],
  ["M9", 212.400, 89.280],
  ["M9", 212.400, 93.280],
  ["M9", 262.400, 77.280],
  ["M9", 262.400, 81.280],
  ["M9", 262.400, 85.280],
  ["M9", 262.400, 89.280],
  ["M9", 262.400, 93.280],
  ["M9", 312.400, 77.280],
  ["M9", 312.400, 81.280],
  ["M9", 312.400, 85.280],
  ["M9", 312.400, 89.280],
  ["M9", 312.400, 93.280],
  ["M9", 362.400, 77.280],
  ["M9", 362.400, 81.280],
  ["M9", 362.400, 85.280],
  ["M9", 362.400, 89.280],
  ["M9", 362.400, 93.280],
  ["M9", 412.400, 77.280],
  ["M9", 412.400, 81.280],
  ["M9", 412.400, 85.280],
  ["M9", 412.400, 89.280],
  ["M9", 412.400, 93.280],
  ["M9", 12.400, 127.280],
  ["M9", 12.400, 131.280],
  ["M9", 12.400, 135.280],
  ["M9", 12.400, 139.280],
  ["M9", 12.400, 143.280],
  ["M9", 62.400, 127.280],
  ["M9", 62.400, 131.280],
  ["M9", 62.400, 135.280],
  ["M9", 62.400, 139.280],
  ["M9", 62.400, 143.280],
  ["M9", 112.400, 127.280],
  ["M9", 112.400, 131.280],
  ["M9", 112.400, 135.280],
  ["M9", 112.400, 139.280],
  ["M9", 112.400, 143.280],
  ["M9", 162.400, 127.280],
  ["M9", 162.400, 131.280],
  ["M9", 162.400, 135.280],
  ["M9", 162.400, 139.280],
  ["M9", 162.400, 143.280],
  ["M9", 212.400, 127.280],
  ["M9", 212.400, 131.280],
  ["M9", 212.400, 135.280],
  ["M9", 212.400, 139.280],
  ["M9", 212.400, 143.280],
  ["M9", 262.400, 127.280],
  ["M9", 262.400, 131.280],
  ["M9", 262.400, 135.280],
  ["M9", 262.400, 139.280],
  ["M9", 262.400, 143.280],
  ["M9", 312.400, 127.280],
  ["M9", 312.400, 131.280],
  ["M9", 312.400, 135.280],
  ["M9", 312.400, 139.280],
  ["M9", 312.400, 143.280],
  ["M9", 362.400, 127.280],
  ["M9", 362.400, 131.280],
  ["M9", 362.400, 135.280],
  ["M9", 362.400, 139.280],
  ["M9", 362.400, 143.280],
  ["M9", 412.400, 127.280],
  ["M9", 412.400, 131.280],
  ["M9", 412.400, 135.280],
  ["M9", 412.400, 139.280],
  ["M9", 412.400, 143.280],
  ["M9", 12.400, 177.280],
  ["M9", 12.400, 181.280],
  ["M9", 12.400, 185.280],
  ["M9", 12.400, 189.280],
  ["M9", 12.400, 193.280],
  ["M9", 62.400, 177.280],
  ["M9", 62.400, 181.280],
  ["M9", 62.400, 185.280],
  ["M9", 62.400, 189.280],
  ["M9", 62.400, 193.280],
  ["M9", 112.400, 177.280],
  ["M9", 112.400, 181.280],
  ["M9", 112.400, 185.280],
  ["M9", 112.400, 189.280],
  ["M9", 112.400, 193.280],
  ["M9", 162.400, 177.280],
  ["M9", 162.400, 181.280],
  ["M9", 162.400, 185.280],
  ["M9", 162.400, 189.280],
  ["M9", 162.400, 193.280],
  ["M9", 212.400, 177.280],
  ["M9", 212.400, 181.280],
  ["M9", 212.400, 185.280],
  ["M9", 212.400, 189.280],
  ["M9", 212.400, 193.280],
  ["M9", 262.400, 177.280],
  ["M9", 262.400, 181.280],
  ["M9", 262.400, 185.280],
  ["M9", 262.400, 189.280],
  ["M9", 262.400, 193.280],
  ["M9", 312.400, 177.280],
  ["M9", 312.400, 181.280],
  ["M9", 312.400, 185.280],
  ["M9", 312.400, 189.280],
  ["M9", 312.400, 193.280],
  ["M9", 362.400, 177.280],
  ["M9", 362.400, 181.280],
  ["M9", 362.400, 185.280],
  ["M9", 362.400, 189.280],
  ["M9", 362.400, 193.280],
  ["M9", 412.400, 177.280],
  ["M9", 412.400, 181.280],
  ["M9", 412.400, 185.280],
  ["M9", 412.400, 189.280],
  ["M9", 412.400, 193.280],
  ["M9", 12.400, 227.280],
  ["M9", 12.400, 231.280],
  ["M9", 12.400, 235.280],
  ["M9", 12.400, 239.280],
  ["M9", 12.400, 243.280],
  ["M9", 62.400, 227.280],
  ["M9", 62.400, 231.280],
  ["M9", 62.400, 235.280],
  ["M9", 62.400, 239.280],
  ["M9", 62.400, 243.280],
  ["M9", 112.400, 227.280],
  ["M9", 112.400, 231.280],
  ["M9", 112.400, 235.280],
  ["M9", 112.400, 239.280],
  ["M9", 112.400, 243.280],
  ["M9", 162.400, 227.280],
  ["M9", 162.400, 231.280],
  ["M9", 162.400, 235.280],
  ["M9", 162.400, 239.280],
  ["M9", 162.400, 243.280],
  ["M9", 212.400, 227.280],
  ["M9", 212.400, 231.280],
  ["M9", 212.400, 235.280],
  ["M9", 212.400, 239.280],
  ["M9", 212.400, 243.280],
  ["M9", 262.400, 227.280],
  ["M9", 262.400, 231.280],
  ["M9", 262.400, 235.280],
  ["M9", 262.400, 239.280],
  ["M9", 262.400, 243.280],
  ["M9", 312.400, 227.280],
  ["M9", 312.400, 231.280],
  ["M9", 312.400, 235.280],
  ["M9", 312.400, 239.280],
  ["M9", 312.400, 243.280],
  ["M9", 362.400, 227.280],
  ["M9", 362.400, 231.280],
  ["M9", 362.400, 235.280],
  ["M9", 362.400, 239.280],
  ["M9", 362.400, 243.280],
  ["M9", 412.400, 227.280],
  ["M9", 412.400, 231.280],
  ["M9", 412.400, 235.280],
  ["M9", 412.400, 239.280],
  ["M9", 412.400, 243.280],
]
sources.VSS = [
  ["M9", 37.400, 27.280],
  ["M9", 37.400, 31.280],
  ["M9", 37.400, 35.280],
  ["M9", 37.400, 39.280],
  ["M9", 37.400, 43.280],
  ["M9", 87.400, 27.280],
  ["M9", 87.400, 31.280],
  ["M9", 87.400, 35.280],
  ["M9", 87.400, 39.280],
  ["M9", 87.400, 43.280],
  ["M9", 137.400, 27.280],
  ["M9", 137.400, 31.280],
  ["M9", 137.400, 35.280],
  ["M9", 137.400, 39.280],
  ["M9", 137.400, 43.280],
  ["M9", 187.400, 27.280],
  ["M9", 187.400, 31.280],
  ["M9", 187.400, 35.280],
  ["M9", 187.400, 39.280],
  ["M9", 187.400, 43.280],
  ["M9", 237.400, 27.280],
  ["M9", 237.400, 31.280],
  ["M9", 237.400, 35.280],
  ["M9", 237.400, 39.280],
  ["M9", 237.400, 43.280],
  ["M9", 287.400, 27.280],
  ["M9", 287.400, 31.280],
  ["M9", 287.400, 35.280],
  ["M9", 287.400, 39.280],
  ["M9", 287.400, 43.280],
  ["M9", 337.400, 27.280],
  ["M9", 337.400, 31.280],
  ["M9", 337.400, 35.280],
  ["M9", 337.400, 39.280],
  ["M9", 337.400, 43.280],
  ["M9", 387.400, 27.280],
  ["M9", 387.400, 31.280],
  ["M9", 387.400, 35.280],
  ["M9", 387.400, 39.280],
  ["M9", 387.400, 43.280],
  ["M9", 37.400, 77.280],
  ["M9", 37.400, 81.280],
  ["M9", 37.400, 85.280],
  ["M9", 37.400, 89.280],
  ["M9", 37.400, 93.280],
  ["M9", 87.400, 77.280],
  ["M9", 87.400, 81.280],
  ["M9", 87.400, 85.280],
  ["M9", 87.400, 89.280],
  ["M9", 87.400, 93.280],
  ["M9", 137.400, 77.280],
  ["M9", 137.400, 81.280],
  ["M9", 137.400, 85.280],
  ["M9", 137.400, 89.280],
  ["M9", 137.400, 93.280],
  ["M9", 187.400, 77.280],
  ["M9", 187.400, 81.280],
  ["M9", 187.400, 85.280],
  ["M9", 187.400, 89.280],
  ["M9", 187.400, 93.280],
  ["M9", 237.400, 77.280],
  ["M9", 237.400, 81.280],
  ["M9", 237.400, 85.280],
  ["M9", 237.400, 89.280],
  ["M9", 237.400, 93.280],
  ["M9", 287.400, 77.280],
  ["M9", 287.400, 81.280],
  ["M9", 287.400, 85.280],
  ["M9", 287.400, 89.280],
  ["M9", 287.400, 93.280],
  ["M9", 337.400, 77.280],
  ["M9", 337.400, 81.280],
  ["M9", 337.400, 85.280],
  ["M9", 337.400, 89.280],
  ["M9", 337.400, 93.280],
  ["M9", 387.400, 77.280],
  ["M9", 387.400, 81.280],
  ["M9", 387.400, 85.280],
  ["M9", 387.400, 89.280],
  ["M9", 387.400, 93.280],
  ["M9", 37.400, 127.280],
  ["M9", 37.400, 131.280],
  ["M9", 37.400, 135.280],
  ["M9", 37.400, 139.280],
  ["M9", 37.400, 143.280],
  ["M9", 87.400, 127.280],
  ["M9", 87.400, 131.280],
  ["M9", 87.400, 135.280],
  ["M9", 87.400, 139.280],
  ["M9", 87.400, 143.280],
  ["M9", 137.400, 127.280],
  ["M9", 137.400, 131.280],
  ["M9", 137.400, 135.280],
  ["M9", 137.400, 139.280],
  ["M9", 137.400, 143.280],
  ["M9", 187.400, 127.280],
  ["M9", 187.400, 131.280],
  ["M9", 187.400, 135.280],
  ["M9", 187.400, 139.280],
  ["M9", 187.400, 143.280],
  ["M9", 237.400, 127.280],
  ["M9", 237.400, 131.280],
  ["M9", 237.400, 135.280],
  ["M9", 237.400, 139.280],
  ["M9", 237.400, 143.280],
  ["M9", 287.400, 127.280],
  ["M9", 287.400, 131.280],
  ["M9", 287.400, 135.280],
  ["M9", 287.400, 139.280],
  ["M9", 287.400, 143.280],
  ["M9", 337.400, 127.280],
  ["M9", 337.400, 131.280],
  ["M9", 337.400, 135.280],
  ["M9", 337.400, 139.280],
  ["M9", 337.400, 143.280],
  ["M9", 387.400, 127.280],
  ["M9", 387.400, 131.280],
  ["M9", 387.400, 135.280],
  ["M9", 387.400, 139.280],
  ["M9", 387.400, 143.280],
  ["M9", 37.400, 177.280],
  ["M9", 37.400, 181.280],
  ["M9", 37.400, 185.280],
  ["M9", 37.400, 189.280],
  ["M9", 37.400, 193.280],
  ["M9", 87.400, 177.280],
  ["M9", 87.400, 181.280],
  ["M9", 87.400, 185.280],
  ["M9", 87.400, 189.280],
  ["M9", 87.400, 193.280],
  ["M9", 137.400, 177.280],
  ["M9", 137.400, 181.280],
  ["M9", 137.400, 185.280],
  ["M9", 137.400, 189.280],
  ["M9", 137.400, 193.280],
  ["M9", 187.400, 177.280],
  ["M9", 187.400, 181.280],
  ["M9", 187.400, 185.280],
  ["M9", 187.400, 189.280],
  ["M9", 187.400, 193.280],
  ["M9", 237.400, 177.280],
  ["M9", 237.400, 181.280],
  ["M9", 237.400, 185.280],
  ["M9", 237.400, 189.280],
  ["M9", 237.400, 193.280],
  ["M9", 287.400, 177.280],
  ["M9", 287.400, 181.280],
  ["M9", 287.400, 185.280],
  ["M9", 287.400, 189.280],
  ["M9", 287.400, 193.280],
  ["M9", 337.400, 177.280],
  ["M9", 337.400, 181.280],
  ["M9", 337.400, 185.280],
  ["M9", 337.400, 189.280],
  ["M9", 337.400, 193.280],
  ["M9", 387.400, 177.280],
  ["M9", 387.400, 181.280],
  ["M9", 387.400, 185.280],
  ["M9", 387.400, 189.280],
  ["M9", 387.400, 193.280],
  ["M9", 37.400, 227.280],
  ["M9", 37.400, 231.280],
  ["M9", 37.400, 235.280],
  ["M9", 37.400, 239.280],
  ["M9", 37.400, 243.280],
  ["M9", 87.400, 227.280],
  ["M9", 87.400, 231.280],
  ["M9", 87.400, 235.280],
  ["M9", 87.400, 239.280],
  ["M9", 87.400, 243.280],
  ["M9", 137.400, 227.280],
  ["M9", 137.400, 231.280],
  ["M9", 137.400, 235.280],
  ["M9", 137.400, 239.280],
  ["M9", 137.400, 243.280],
  ["M9", 187.400, 227.280],
  ["M9", 187.400, 231.280],
  ["M9", 187.400, 235.280],
  ["M9", 187.400, 239.280],
  ["M9", 187.400, 243.280],
  ["M9", 237.400, 227.280],
  ["M9", 237.400, 231.280],
  ["M9", 237.400, 235.280],
  ["M9", 237.400, 239.280],
  ["M9", 237.400, 243.280],
  ["M9", 287.400, 227.280],
  ["M9", 287.400, 231.280],
  ["M9", 287.400, 235.280],
  ["M9", 287.400, 239.280],
  ["M9", 287.400, 243.280],
  ["M9", 337.400, 227.280],
  ["M9", 337.400, 231.280],
  ["M9", 337.400, 235.280],
  ["M9", 337.400, 239.280],
  ["M9", 337.400, 243.280],
  ["M9", 387.400, 227.280],
  ["M9", 387.400, 231.280],
  ["M9", 387.400, 235.280],
  ["M9", 387.400, 239.280],
  ["M9", 387.400, 243.280],
]
