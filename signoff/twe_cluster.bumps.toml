# Written by flow/twe_cluster/bump_sources.py from the bump sites and the
# M9 straps of the routed layout. Each bump is a 16 um pad, fed at every
# strap of its own net under it, every 4 um along the strap.
[power]
sources.VDD = [
    ["M9", 43.868, 0.280],
    ["M9", 43.868, 4.280],
    ["M9", 43.868, 8.280],
    ["M9", 43.868, 12.280],
    ["M9", 38.588, 0.280],
    ["M9", 38.588, 4.280],
    ["M9", 38.588, 8.280],
    ["M9", 38.588, 12.280],
    ["M9", 33.308, 0.280],
    ["M9", 33.308, 4.280],
    ["M9", 33.308, 8.280],
    ["M9", 33.308, 12.280],
    ["M9", 43.868, 100.280],
    ["M9", 43.868, 104.280],
    ["M9", 43.868, 108.280],
    ["M9", 43.868, 112.280],
    ["M9", 38.588, 100.280],
    ["M9", 38.588, 104.280],
    ["M9", 38.588, 108.280],
    ["M9", 38.588, 112.280],
    ["M9", 33.308, 100.280],
    ["M9", 33.308, 104.280],
    ["M9", 33.308, 108.280],
    ["M9", 33.308, 112.280],
    ["M9", 43.868, 200.280],
    ["M9", 43.868, 204.280],
    ["M9", 43.868, 208.280],
    ["M9", 43.868, 212.280],
    ["M9", 38.588, 200.280],
    ["M9", 38.588, 204.280],
    ["M9", 38.588, 208.280],
    ["M9", 38.588, 212.280],
    ["M9", 33.308, 200.280],
    ["M9", 33.308, 204.280],
    ["M9", 33.308, 208.280],
    ["M9", 33.308, 212.280],
    ["M9", 43.868, 300.280],
    ["M9", 43.868, 304.280],
    ["M9", 43.868, 308.280],
    ["M9", 43.868, 312.280],
    ["M9", 38.588, 300.280],
    ["M9", 38.588, 304.280],
    ["M9", 38.588, 308.280],
    ["M9", 38.588, 312.280],
    ["M9", 33.308, 300.280],
    ["M9", 33.308, 304.280],
    ["M9", 33.308, 308.280],
    ["M9", 33.308, 312.280],
    ["M9", 43.868, 400.280],
    ["M9", 43.868, 404.280],
    ["M9", 43.868, 408.280],
    ["M9", 43.868, 412.280],
    ["M9", 38.588, 400.280],
    ["M9", 38.588, 404.280],
    ["M9", 38.588, 408.280],
    ["M9", 38.588, 412.280],
    ["M9", 33.308, 400.280],
    ["M9", 33.308, 404.280],
    ["M9", 33.308, 408.280],
    ["M9", 33.308, 412.280],
    ["M9", 93.868, 50.280],
    ["M9", 93.868, 54.280],
    ["M9", 93.868, 58.280],
    ["M9", 93.868, 62.280],
    ["M9", 88.588, 50.280],
    ["M9", 88.588, 54.280],
    ["M9", 88.588, 58.280],
    ["M9", 88.588, 62.280],
    ["M9", 83.308, 50.280],
    ["M9", 83.308, 54.280],
    ["M9", 83.308, 58.280],
    ["M9", 83.308, 62.280],
    ["M9", 93.868, 150.280],
    ["M9", 93.868, 154.280],
    ["M9", 93.868, 158.280],
    ["M9", 93.868, 162.280],
    ["M9", 88.588, 150.280],
    ["M9", 88.588, 154.280],
    ["M9", 88.588, 158.280],
    ["M9", 88.588, 162.280],
    ["M9", 83.308, 150.280],
    ["M9", 83.308, 154.280],
    ["M9", 83.308, 158.280],
    ["M9", 83.308, 162.280],
    ["M9", 93.868, 250.280],
    ["M9", 93.868, 254.280],
    ["M9", 93.868, 258.280],
    ["M9", 93.868, 262.280],
    ["M9", 88.588, 250.280],
    ["M9", 88.588, 254.280],
    ["M9", 88.588, 258.280],
    ["M9", 88.588, 262.280],
    ["M9", 83.308, 250.280],
    ["M9", 83.308, 254.280],
    ["M9", 83.308, 258.280],
    ["M9", 83.308, 262.280],
    ["M9", 93.868, 350.280],
    ["M9", 93.868, 354.280],
    ["M9", 93.868, 358.280],
    ["M9", 93.868, 362.280],
    ["M9", 88.588, 350.280],
    ["M9", 88.588, 354.280],
    ["M9", 88.588, 358.280],
    ["M9", 88.588, 362.280],
    ["M9", 83.308, 350.280],
    ["M9", 83.308, 354.280],
    ["M9", 83.308, 358.280],
    ["M9", 83.308, 362.280],
    ["M9", 143.868, 0.280],
    ["M9", 143.868, 4.280],
    ["M9", 143.868, 8.280],
    ["M9", 143.868, 12.280],
    ["M9", 138.588, 0.280],
    ["M9", 138.588, 4.280],
    ["M9", 138.588, 8.280],
    ["M9", 138.588, 12.280],
    ["M9", 133.308, 0.280],
    ["M9", 133.308, 4.280],
    ["M9", 133.308, 8.280],
    ["M9", 133.308, 12.280],
    ["M9", 143.868, 100.280],
    ["M9", 143.868, 104.280],
    ["M9", 143.868, 108.280],
    ["M9", 143.868, 112.280],
    ["M9", 138.588, 100.280],
    ["M9", 138.588, 104.280],
    ["M9", 138.588, 108.280],
    ["M9", 138.588, 112.280],
    ["M9", 133.308, 100.280],
    ["M9", 133.308, 104.280],
    ["M9", 133.308, 108.280],
    ["M9", 133.308, 112.280],
    ["M9", 143.868, 200.280],
    ["M9", 143.868, 204.280],
    ["M9", 143.868, 208.280],
    ["M9", 143.868, 212.280],
    ["M9", 138.588, 200.280],
    ["M9", 138.588, 204.280],
    ["M9", 138.588, 208.280],
    ["M9", 138.588, 212.280],
    ["M9", 133.308, 200.280],
    ["M9", 133.308, 204.280],
    ["M9", 133.308, 208.280],
    ["M9", 133.308, 212.280],
    ["M9", 143.868, 300.280],
    ["M9", 143.868, 304.280],
    ["M9", 143.868, 308.280],
    ["M9", 143.868, 312.280],
    ["M9", 138.588, 300.280],
    ["M9", 138.588, 304.280],
    ["M9", 138.588, 308.280],
    ["M9", 138.588, 312.280],
    ["M9", 133.308, 300.280],
    ["M9", 133.308, 304.280],
    ["M9", 133.308, 308.280],
    ["M9", 133.308, 312.280],
    ["M9", 143.868, 400.280],
    ["M9", 143.868, 404.280],
    ["M9", 143.868, 408.280],
    ["M9", 143.868, 412.280],
    ["M9", 138.588, 400.280],
    ["M9", 138.588, 404.280],
    ["M9", 138.588, 408.280],
    ["M9", 138.588, 412.280],
    ["M9", 133.308, 400.280],
    ["M9", 133.308, 404.280],
    ["M9", 133.308, 408.280],
    ["M9", 133.308, 412.280],
    ["M9", 193.868, 50.280],
    ["M9", 193.868, 54.280],
    ["M9", 193.868, 58.280],
    ["M9", 193.868, 62.280],
    ["M9", 188.588, 50.280],
    ["M9", 188.588, 54.280],
    ["M9", 188.588, 58.280],
    ["M9", 188.588, 62.280],
    ["M9", 183.308, 50.280],
    ["M9", 183.308, 54.280],
    ["M9", 183.308, 58.280],
    ["M9", 183.308, 62.280],
    ["M9", 193.868, 150.280],
    ["M9", 193.868, 154.280],
    ["M9", 193.868, 158.280],
    ["M9", 193.868, 162.280],
    ["M9", 188.588, 150.280],
    ["M9", 188.588, 154.280],
    ["M9", 188.588, 158.280],
    ["M9", 188.588, 162.280],
    ["M9", 183.308, 150.280],
    ["M9", 183.308, 154.280],
    ["M9", 183.308, 158.280],
    ["M9", 183.308, 162.280],
    ["M9", 193.868, 250.280],
    ["M9", 193.868, 254.280],
    ["M9", 193.868, 258.280],
    ["M9", 193.868, 262.280],
    ["M9", 188.588, 250.280],
    ["M9", 188.588, 254.280],
    ["M9", 188.588, 258.280],
    ["M9", 188.588, 262.280],
    ["M9", 183.308, 250.280],
    ["M9", 183.308, 254.280],
    ["M9", 183.308, 258.280],
    ["M9", 183.308, 262.280],
    ["M9", 193.868, 350.280],
    ["M9", 193.868, 354.280],
    ["M9", 193.868, 358.280],
    ["M9", 193.868, 362.280],
    ["M9", 188.588, 350.280],
    ["M9", 188.588, 354.280],
    ["M9", 188.588, 358.280],
    ["M9", 188.588, 362.280],
    ["M9", 183.308, 350.280],
    ["M9", 183.308, 354.280],
    ["M9", 183.308, 358.280],
    ["M9", 183.308, 362.280],
    ["M9", 243.868, 0.280],
    ["M9", 243.868, 4.280],
    ["M9", 243.868, 8.280],
    ["M9", 243.868, 12.280],
    ["M9", 238.588, 0.280],
    ["M9", 238.588, 4.280],
    ["M9", 238.588, 8.280],
    ["M9", 238.588, 12.280],
    ["M9", 233.308, 0.280],
    ["M9", 233.308, 4.280],
    ["M9", 233.308, 8.280],
    ["M9", 233.308, 12.280],
    ["M9", 243.868, 100.280],
    ["M9", 243.868, 104.280],
    ["M9", 243.868, 108.280],
    ["M9", 243.868, 112.280],
    ["M9", 238.588, 100.280],
    ["M9", 238.588, 104.280],
    ["M9", 238.588, 108.280],
    ["M9", 238.588, 112.280],
    ["M9", 233.308, 100.280],
    ["M9", 233.308, 104.280],
    ["M9", 233.308, 108.280],
    ["M9", 233.308, 112.280],
    ["M9", 243.868, 200.280],
    ["M9", 243.868, 204.280],
    ["M9", 243.868, 208.280],
    ["M9", 243.868, 212.280],
    ["M9", 238.588, 200.280],
    ["M9", 238.588, 204.280],
    ["M9", 238.588, 208.280],
    ["M9", 238.588, 212.280],
    ["M9", 233.308, 200.280],
    ["M9", 233.308, 204.280],
    ["M9", 233.308, 208.280],
    ["M9", 233.308, 212.280],
    ["M9", 243.868, 300.280],
    ["M9", 243.868, 304.280],
    ["M9", 243.868, 308.280],
    ["M9", 243.868, 312.280],
    ["M9", 238.588, 300.280],
    ["M9", 238.588, 304.280],
    ["M9", 238.588, 308.280],
    ["M9", 238.588, 312.280],
    ["M9", 233.308, 300.280],
    ["M9", 233.308, 304.280],
    ["M9", 233.308, 308.280],
    ["M9", 233.308, 312.280],
    ["M9", 243.868, 400.280],
    ["M9", 243.868, 404.280],
    ["M9", 243.868, 408.280],
    ["M9", 243.868, 412.280],
    ["M9", 238.588, 400.280],
    ["M9", 238.588, 404.280],
    ["M9", 238.588, 408.280],
    ["M9", 238.588, 412.280],
    ["M9", 233.308, 400.280],
    ["M9", 233.308, 404.280],
    ["M9", 233.308, 408.280],
    ["M9", 233.308, 412.280],
]
sources.VSS = [
    ["M9", 41.228, 50.280],
    ["M9", 41.228, 54.280],
    ["M9", 41.228, 58.280],
    ["M9", 41.228, 62.280],
    ["M9", 35.948, 50.280],
    ["M9", 35.948, 54.280],
    ["M9", 35.948, 58.280],
    ["M9", 35.948, 62.280],
    ["M9", 30.668, 50.280],
    ["M9", 30.668, 54.280],
    ["M9", 30.668, 58.280],
    ["M9", 30.668, 62.280],
    ["M9", 41.228, 150.280],
    ["M9", 41.228, 154.280],
    ["M9", 41.228, 158.280],
    ["M9", 41.228, 162.280],
    ["M9", 35.948, 150.280],
    ["M9", 35.948, 154.280],
    ["M9", 35.948, 158.280],
    ["M9", 35.948, 162.280],
    ["M9", 30.668, 150.280],
    ["M9", 30.668, 154.280],
    ["M9", 30.668, 158.280],
    ["M9", 30.668, 162.280],
    ["M9", 41.228, 250.280],
    ["M9", 41.228, 254.280],
    ["M9", 41.228, 258.280],
    ["M9", 41.228, 262.280],
    ["M9", 35.948, 250.280],
    ["M9", 35.948, 254.280],
    ["M9", 35.948, 258.280],
    ["M9", 35.948, 262.280],
    ["M9", 30.668, 250.280],
    ["M9", 30.668, 254.280],
    ["M9", 30.668, 258.280],
    ["M9", 30.668, 262.280],
    ["M9", 41.228, 350.280],
    ["M9", 41.228, 354.280],
    ["M9", 41.228, 358.280],
    ["M9", 41.228, 362.280],
    ["M9", 35.948, 350.280],
    ["M9", 35.948, 354.280],
    ["M9", 35.948, 358.280],
    ["M9", 35.948, 362.280],
    ["M9", 30.668, 350.280],
    ["M9", 30.668, 354.280],
    ["M9", 30.668, 358.280],
    ["M9", 30.668, 362.280],
    ["M9", 91.228, 0.280],
    ["M9", 91.228, 4.280],
    ["M9", 91.228, 8.280],
    ["M9", 91.228, 12.280],
    ["M9", 85.948, 0.280],
    ["M9", 85.948, 4.280],
    ["M9", 85.948, 8.280],
    ["M9", 85.948, 12.280],
    ["M9", 80.668, 0.280],
    ["M9", 80.668, 4.280],
    ["M9", 80.668, 8.280],
    ["M9", 80.668, 12.280],
    ["M9", 91.228, 100.280],
    ["M9", 91.228, 104.280],
    ["M9", 91.228, 108.280],
    ["M9", 91.228, 112.280],
    ["M9", 85.948, 100.280],
    ["M9", 85.948, 104.280],
    ["M9", 85.948, 108.280],
    ["M9", 85.948, 112.280],
    ["M9", 80.668, 100.280],
    ["M9", 80.668, 104.280],
    ["M9", 80.668, 108.280],
    ["M9", 80.668, 112.280],
    ["M9", 91.228, 200.280],
    ["M9", 91.228, 204.280],
    ["M9", 91.228, 208.280],
    ["M9", 91.228, 212.280],
    ["M9", 85.948, 200.280],
    ["M9", 85.948, 204.280],
    ["M9", 85.948, 208.280],
    ["M9", 85.948, 212.280],
    ["M9", 80.668, 200.280],
    ["M9", 80.668, 204.280],
    ["M9", 80.668, 208.280],
    ["M9", 80.668, 212.280],
    ["M9", 91.228, 300.280],
    ["M9", 91.228, 304.280],
    ["M9", 91.228, 308.280],
    ["M9", 91.228, 312.280],
    ["M9", 85.948, 300.280],
    ["M9", 85.948, 304.280],
    ["M9", 85.948, 308.280],
    ["M9", 85.948, 312.280],
    ["M9", 80.668, 300.280],
    ["M9", 80.668, 304.280],
    ["M9", 80.668, 308.280],
    ["M9", 80.668, 312.280],
    ["M9", 91.228, 400.280],
    ["M9", 91.228, 404.280],
    ["M9", 91.228, 408.280],
    ["M9", 91.228, 412.280],
    ["M9", 85.948, 400.280],
    ["M9", 85.948, 404.280],
    ["M9", 85.948, 408.280],
    ["M9", 85.948, 412.280],
    ["M9", 80.668, 400.280],
    ["M9", 80.668, 404.280],
    ["M9", 80.668, 408.280],
    ["M9", 80.668, 412.280],
    ["M9", 141.228, 50.280],
    ["M9", 141.228, 54.280],
    ["M9", 141.228, 58.280],
    ["M9", 141.228, 62.280],
    ["M9", 135.948, 50.280],
    ["M9", 135.948, 54.280],
    ["M9", 135.948, 58.280],
    ["M9", 135.948, 62.280],
    ["M9", 130.668, 50.280],
    ["M9", 130.668, 54.280],
    ["M9", 130.668, 58.280],
    ["M9", 130.668, 62.280],
    ["M9", 141.228, 150.280],
    ["M9", 141.228, 154.280],
    ["M9", 141.228, 158.280],
    ["M9", 141.228, 162.280],
    ["M9", 135.948, 150.280],
    ["M9", 135.948, 154.280],
    ["M9", 135.948, 158.280],
    ["M9", 135.948, 162.280],
    ["M9", 130.668, 150.280],
    ["M9", 130.668, 154.280],
    ["M9", 130.668, 158.280],
    ["M9", 130.668, 162.280],
    ["M9", 141.228, 250.280],
    ["M9", 141.228, 254.280],
    ["M9", 141.228, 258.280],
    ["M9", 141.228, 262.280],
    ["M9", 135.948, 250.280],
    ["M9", 135.948, 254.280],
    ["M9", 135.948, 258.280],
    ["M9", 135.948, 262.280],
    ["M9", 130.668, 250.280],
    ["M9", 130.668, 254.280],
    ["M9", 130.668, 258.280],
    ["M9", 130.668, 262.280],
    ["M9", 141.228, 350.280],
    ["M9", 141.228, 354.280],
    ["M9", 141.228, 358.280],
    ["M9", 141.228, 362.280],
    ["M9", 135.948, 350.280],
    ["M9", 135.948, 354.280],
    ["M9", 135.948, 358.280],
    ["M9", 135.948, 362.280],
    ["M9", 130.668, 350.280],
    ["M9", 130.668, 354.280],
    ["M9", 130.668, 358.280],
    ["M9", 130.668, 362.280],
    ["M9", 191.228, 0.280],
    ["M9", 191.228, 4.280],
    ["M9", 191.228, 8.280],
    ["M9", 191.228, 12.280],
    ["M9", 185.948, 0.280],
    ["M9", 185.948, 4.280],
    ["M9", 185.948, 8.280],
    ["M9", 185.948, 12.280],
    ["M9", 180.668, 0.280],
    ["M9", 180.668, 4.280],
    ["M9", 180.668, 8.280],
    ["M9", 180.668, 12.280],
    ["M9", 191.228, 100.280],
    ["M9", 191.228, 104.280],
    ["M9", 191.228, 108.280],
    ["M9", 191.228, 112.280],
    ["M9", 185.948, 100.280],
    ["M9", 185.948, 104.280],
    ["M9", 185.948, 108.280],
    ["M9", 185.948, 112.280],
    ["M9", 180.668, 100.280],
    ["M9", 180.668, 104.280],
    ["M9", 180.668, 108.280],
    ["M9", 180.668, 112.280],
    ["M9", 191.228, 200.280],
    ["M9", 191.228, 204.280],
    ["M9", 191.228, 208.280],
    ["M9", 191.228, 212.280],
    ["M9", 185.948, 200.280],
    ["M9", 185.948, 204.280],
    ["M9", 185.948, 208.280],
    ["M9", 185.948, 212.280],
    ["M9", 180.668, 200.280],
    ["M9", 180.668, 204.280],
    ["M9", 180.668, 208.280],
    ["M9", 180.668, 212.280],
    ["M9", 191.228, 300.280],
    ["M9", 191.228, 304.280],
    ["M9", 191.228, 308.280],
    ["M9", 191.228, 312.280],
    ["M9", 185.948, 300.280],
    ["M9", 185.948, 304.280],
    ["M9", 185.948, 308.280],
    ["M9", 185.948, 312.280],
    ["M9", 180.668, 300.280],
    ["M9", 180.668, 304.280],
    ["M9", 180.668, 308.280],
    ["M9", 180.668, 312.280],
    ["M9", 191.228, 400.280],
    ["M9", 191.228, 404.280],
    ["M9", 191.228, 408.280],
    ["M9", 191.228, 412.280],
    ["M9", 185.948, 400.280],
    ["M9", 185.948, 404.280],
    ["M9", 185.948, 408.280],
    ["M9", 185.948, 412.280],
    ["M9", 180.668, 400.280],
    ["M9", 180.668, 404.280],
    ["M9", 180.668, 408.280],
    ["M9", 180.668, 412.280],
    ["M9", 241.228, 50.280],
    ["M9", 241.228, 54.280],
    ["M9", 241.228, 58.280],
    ["M9", 241.228, 62.280],
    ["M9", 235.948, 50.280],
    ["M9", 235.948, 54.280],
    ["M9", 235.948, 58.280],
    ["M9", 235.948, 62.280],
    ["M9", 230.668, 50.280],
    ["M9", 230.668, 54.280],
    ["M9", 230.668, 58.280],
    ["M9", 230.668, 62.280],
    ["M9", 241.228, 150.280],
    ["M9", 241.228, 154.280],
    ["M9", 241.228, 158.280],
    ["M9", 241.228, 162.280],
    ["M9", 235.948, 150.280],
    ["M9", 235.948, 154.280],
    ["M9", 235.948, 158.280],
    ["M9", 235.948, 162.280],
    ["M9", 230.668, 150.280],
    ["M9", 230.668, 154.280],
    ["M9", 230.668, 158.280],
    ["M9", 230.668, 162.280],
    ["M9", 241.228, 250.280],
    ["M9", 241.228, 254.280],
    ["M9", 241.228, 258.280],
    ["M9", 241.228, 262.280],
    ["M9", 235.948, 250.280],
    ["M9", 235.948, 254.280],
    ["M9", 235.948, 258.280],
    ["M9", 235.948, 262.280],
    ["M9", 230.668, 250.280],
    ["M9", 230.668, 254.280],
    ["M9", 230.668, 258.280],
    ["M9", 230.668, 262.280],
    ["M9", 241.228, 350.280],
    ["M9", 241.228, 354.280],
    ["M9", 241.228, 358.280],
    ["M9", 241.228, 362.280],
    ["M9", 235.948, 350.280],
    ["M9", 235.948, 354.280],
    ["M9", 235.948, 358.280],
    ["M9", 235.948, 362.280],
    ["M9", 230.668, 350.280],
    ["M9", 230.668, 354.280],
    ["M9", 230.668, 358.280],
    ["M9", 230.668, 362.280],
]
