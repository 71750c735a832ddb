# Written by scripts/supply_sources.py from build/flow/arf_top/route.def; do not edit.
# The chip's TopMetal2 grid: horizontal straps 15 um wide, a VDD and VSS pair every 150 um,
# VDD centred 67.5 um and VSS 142.5 um above the die's south edge. Each point is a
# crossing of a TopMetal2 strap with a TopMetal1 strap of the same net.
[power]
sources.VDD = [
  ["TopMetal1", 118.280, 67.500],
  ["TopMetal1", 118.280, 217.500],
  ["TopMetal1", 118.280, 367.500],
  ["TopMetal1", 118.280, 517.500],
  ["TopMetal1", 118.280, 667.500],
  ["TopMetal1", 118.280, 817.500],
  ["TopMetal1", 118.280, 967.500],
  ["TopMetal1", 118.280, 1117.500],
  ["TopMetal1", 118.280, 1267.500],
  ["TopMetal1", 118.280, 1417.500],
  ["TopMetal1", 274.280, 67.500],
  ["TopMetal1", 274.280, 217.500],
  ["TopMetal1", 274.280, 367.500],
  ["TopMetal1", 274.280, 517.500],
  ["TopMetal1", 274.280, 667.500],
  ["TopMetal1", 274.280, 817.500],
  ["TopMetal1", 274.280, 967.500],
  ["TopMetal1", 274.280, 1117.500],
  ["TopMetal1", 274.280, 1267.500],
  ["TopMetal1", 274.280, 1417.500],
  ["TopMetal1", 430.280, 67.500],
  ["TopMetal1", 430.280, 217.500],
  ["TopMetal1", 430.280, 367.500],
  ["TopMetal1", 430.280, 517.500],
  ["TopMetal1", 430.280, 667.500],
  ["TopMetal1", 430.280, 817.500],
  ["TopMetal1", 430.280, 967.500],
  ["TopMetal1", 430.280, 1117.500],
  ["TopMetal1", 430.280, 1267.500],
  ["TopMetal1", 430.280, 1417.500],
  ["TopMetal1", 586.280, 67.500],
  ["TopMetal1", 586.280, 217.500],
  ["TopMetal1", 586.280, 367.500],
  ["TopMetal1", 586.280, 517.500],
  ["TopMetal1", 586.280, 667.500],
  ["TopMetal1", 586.280, 817.500],
  ["TopMetal1", 586.280, 967.500],
  ["TopMetal1", 586.280, 1117.500],
  ["TopMetal1", 586.280, 1267.500],
  ["TopMetal1", 586.280, 1417.500],
  ["TopMetal1", 742.280, 67.500],
  ["TopMetal1", 742.280, 217.500],
  ["TopMetal1", 742.280, 367.500],
  ["TopMetal1", 742.280, 517.500],
  ["TopMetal1", 742.280, 667.500],
  ["TopMetal1", 742.280, 817.500],
  ["TopMetal1", 742.280, 967.500],
  ["TopMetal1", 742.280, 1117.500],
  ["TopMetal1", 742.280, 1267.500],
  ["TopMetal1", 742.280, 1417.500],
  ["TopMetal1", 898.280, 67.500],
  ["TopMetal1", 898.280, 217.500],
  ["TopMetal1", 898.280, 367.500],
  ["TopMetal1", 898.280, 517.500],
  ["TopMetal1", 898.280, 667.500],
  ["TopMetal1", 898.280, 817.500],
  ["TopMetal1", 898.280, 967.500],
  ["TopMetal1", 898.280, 1117.500],
  ["TopMetal1", 898.280, 1267.500],
  ["TopMetal1", 898.280, 1417.500],
  ["TopMetal1", 1054.280, 67.500],
  ["TopMetal1", 1054.280, 217.500],
  ["TopMetal1", 1054.280, 367.500],
  ["TopMetal1", 1054.280, 517.500],
  ["TopMetal1", 1054.280, 667.500],
  ["TopMetal1", 1054.280, 817.500],
  ["TopMetal1", 1054.280, 967.500],
  ["TopMetal1", 1054.280, 1117.500],
  ["TopMetal1", 1054.280, 1267.500],
  ["TopMetal1", 1054.280, 1417.500],
  ["TopMetal1", 1210.280, 67.500],
  ["TopMetal1", 1210.280, 217.500],
  ["TopMetal1", 1210.280, 367.500],
  ["TopMetal1", 1210.280, 517.500],
  ["TopMetal1", 1210.280, 667.500],
  ["TopMetal1", 1210.280, 817.500],
  ["TopMetal1", 1210.280, 967.500],
  ["TopMetal1", 1210.280, 1117.500],
  ["TopMetal1", 1210.280, 1267.500],
  ["TopMetal1", 1210.280, 1417.500],
  ["TopMetal1", 1366.280, 67.500],
  ["TopMetal1", 1366.280, 217.500],
  ["TopMetal1", 1366.280, 367.500],
  ["TopMetal1", 1366.280, 517.500],
  ["TopMetal1", 1366.280, 667.500],
  ["TopMetal1", 1366.280, 817.500],
  ["TopMetal1", 1366.280, 967.500],
  ["TopMetal1", 1366.280, 1117.500],
  ["TopMetal1", 1366.280, 1267.500],
  ["TopMetal1", 1366.280, 1417.500],
  ["TopMetal1", 1522.280, 67.500],
  ["TopMetal1", 1522.280, 217.500],
  ["TopMetal1", 1522.280, 367.500],
  ["TopMetal1", 1522.280, 517.500],
  ["TopMetal1", 1522.280, 667.500],
  ["TopMetal1", 1522.280, 817.500],
  ["TopMetal1", 1522.280, 967.500],
  ["TopMetal1", 1522.280, 1117.500],
  ["TopMetal1", 1522.280, 1267.500],
  ["TopMetal1", 1522.280, 1417.500],
  ["TopMetal1", 1678.280, 67.500],
  ["TopMetal1", 1678.280, 217.500],
  ["TopMetal1", 1678.280, 367.500],
  ["TopMetal1", 1678.280, 517.500],
  ["TopMetal1", 1678.280, 667.500],
  ["TopMetal1", 1678.280, 817.500],
  ["TopMetal1", 1678.280, 967.500],
  ["TopMetal1", 1678.280, 1117.500],
  ["TopMetal1", 1678.280, 1267.500],
  ["TopMetal1", 1678.280, 1417.500],
  ["TopMetal1", 1811.960, 67.500],
  ["TopMetal1", 1811.960, 217.500],
  ["TopMetal1", 1811.960, 1417.500],
  ["TopMetal1", 1834.280, 67.500],
  ["TopMetal1", 1834.280, 217.500],
  ["TopMetal1", 1834.280, 367.500],
  ["TopMetal1", 1834.280, 517.500],
  ["TopMetal1", 1834.280, 667.500],
  ["TopMetal1", 1834.280, 817.500],
  ["TopMetal1", 1834.280, 967.500],
  ["TopMetal1", 1834.280, 1117.500],
  ["TopMetal1", 1834.280, 1267.500],
  ["TopMetal1", 1834.280, 1417.500],
  ["TopMetal1", 1990.280, 67.500],
  ["TopMetal1", 1990.280, 217.500],
  ["TopMetal1", 1990.280, 367.500],
  ["TopMetal1", 1990.280, 517.500],
  ["TopMetal1", 1990.280, 667.500],
  ["TopMetal1", 1990.280, 817.500],
  ["TopMetal1", 1990.280, 967.500],
  ["TopMetal1", 1990.280, 1117.500],
  ["TopMetal1", 1990.280, 1267.500],
  ["TopMetal1", 1990.280, 1417.500],
  ["TopMetal1", 2146.280, 67.500],
  ["TopMetal1", 2146.280, 217.500],
  ["TopMetal1", 2146.280, 367.500],
  ["TopMetal1", 2146.280, 517.500],
  ["TopMetal1", 2146.280, 667.500],
  ["TopMetal1", 2146.280, 817.500],
  ["TopMetal1", 2146.280, 967.500],
  ["TopMetal1", 2146.280, 1117.500],
  ["TopMetal1", 2146.280, 1267.500],
  ["TopMetal1", 2146.280, 1417.500],
  ["TopMetal1", 2302.280, 67.500],
  ["TopMetal1", 2302.280, 217.500],
  ["TopMetal1", 2302.280, 367.500],
  ["TopMetal1", 2302.280, 517.500],
  ["TopMetal1", 2302.280, 667.500],
  ["TopMetal1", 2302.280, 817.500],
  ["TopMetal1", 2302.280, 967.500],
  ["TopMetal1", 2302.280, 1117.500],
  ["TopMetal1", 2302.280, 1267.500],
  ["TopMetal1", 2302.280, 1417.500],
  ["TopMetal1", 2458.280, 67.500],
  ["TopMetal1", 2458.280, 217.500],
  ["TopMetal1", 2458.280, 367.500],
  ["TopMetal1", 2458.280, 517.500],
  ["TopMetal1", 2458.280, 667.500],
  ["TopMetal1", 2458.280, 817.500],
  ["TopMetal1", 2458.280, 967.500],
  ["TopMetal1", 2458.280, 1117.500],
  ["TopMetal1", 2458.280, 1267.500],
  ["TopMetal1", 2458.280, 1417.500],
  ["TopMetal1", 2614.280, 67.500],
  ["TopMetal1", 2614.280, 217.500],
  ["TopMetal1", 2614.280, 367.500],
  ["TopMetal1", 2614.280, 517.500],
  ["TopMetal1", 2614.280, 667.500],
  ["TopMetal1", 2614.280, 817.500],
  ["TopMetal1", 2614.280, 967.500],
  ["TopMetal1", 2614.280, 1117.500],
  ["TopMetal1", 2614.280, 1267.500],
  ["TopMetal1", 2614.280, 1417.500],
  ["TopMetal1", 2770.280, 67.500],
  ["TopMetal1", 2770.280, 217.500],
  ["TopMetal1", 2770.280, 367.500],
  ["TopMetal1", 2770.280, 517.500],
  ["TopMetal1", 2770.280, 667.500],
  ["TopMetal1", 2770.280, 817.500],
  ["TopMetal1", 2770.280, 967.500],
  ["TopMetal1", 2770.280, 1117.500],
  ["TopMetal1", 2770.280, 1267.500],
  ["TopMetal1", 2770.280, 1417.500],
  ["TopMetal1", 2926.280, 67.500],
  ["TopMetal1", 2926.280, 217.500],
  ["TopMetal1", 2926.280, 367.500],
  ["TopMetal1", 2926.280, 517.500],
  ["TopMetal1", 2926.280, 667.500],
  ["TopMetal1", 2926.280, 817.500],
  ["TopMetal1", 2926.280, 967.500],
  ["TopMetal1", 2926.280, 1117.500],
  ["TopMetal1", 2926.280, 1267.500],
  ["TopMetal1", 2926.280, 1417.500],
  ["TopMetal1", 3082.280, 67.500],
  ["TopMetal1", 3082.280, 217.500],
  ["TopMetal1", 3082.280, 367.500],
  ["TopMetal1", 3082.280, 517.500],
  ["TopMetal1", 3082.280, 667.500],
  ["TopMetal1", 3082.280, 817.500],
  ["TopMetal1", 3082.280, 967.500],
  ["TopMetal1", 3082.280, 1117.500],
  ["TopMetal1", 3082.280, 1267.500],
  ["TopMetal1", 3082.280, 1417.500],
  ["TopMetal1", 3238.280, 67.500],
  ["TopMetal1", 3238.280, 217.500],
  ["TopMetal1", 3238.280, 367.500],
  ["TopMetal1", 3238.280, 517.500],
  ["TopMetal1", 3238.280, 667.500],
  ["TopMetal1", 3238.280, 817.500],
  ["TopMetal1", 3238.280, 967.500],
  ["TopMetal1", 3238.280, 1117.500],
  ["TopMetal1", 3238.280, 1267.500],
  ["TopMetal1", 3238.280, 1417.500],
  ["TopMetal1", 3394.280, 67.500],
  ["TopMetal1", 3394.280, 217.500],
  ["TopMetal1", 3394.280, 367.500],
  ["TopMetal1", 3394.280, 517.500],
  ["TopMetal1", 3394.280, 667.500],
  ["TopMetal1", 3394.280, 817.500],
  ["TopMetal1", 3394.280, 967.500],
  ["TopMetal1", 3394.280, 1117.500],
  ["TopMetal1", 3394.280, 1267.500],
  ["TopMetal1", 3394.280, 1417.500],
  ["TopMetal1", 3550.280, 67.500],
  ["TopMetal1", 3550.280, 217.500],
  ["TopMetal1", 3550.280, 367.500],
  ["TopMetal1", 3550.280, 517.500],
  ["TopMetal1", 3550.280, 667.500],
  ["TopMetal1", 3550.280, 817.500],
  ["TopMetal1", 3550.280, 967.500],
  ["TopMetal1", 3550.280, 1117.500],
  ["TopMetal1", 3550.280, 1267.500],
  ["TopMetal1", 3550.280, 1417.500],
  ["TopMetal1", 3706.280, 67.500],
  ["TopMetal1", 3706.280, 217.500],
  ["TopMetal1", 3706.280, 367.500],
  ["TopMetal1", 3706.280, 517.500],
  ["TopMetal1", 3706.280, 667.500],
  ["TopMetal1", 3706.280, 817.500],
  ["TopMetal1", 3706.280, 967.500],
  ["TopMetal1", 3706.280, 1117.500],
  ["TopMetal1", 3706.280, 1267.500],
  ["TopMetal1", 3706.280, 1417.500],
  ["TopMetal1", 3862.280, 67.500],
  ["TopMetal1", 3862.280, 217.500],
  ["TopMetal1", 3862.280, 367.500],
  ["TopMetal1", 3862.280, 517.500],
  ["TopMetal1", 3862.280, 667.500],
  ["TopMetal1", 3862.280, 817.500],
  ["TopMetal1", 3862.280, 967.500],
  ["TopMetal1", 3862.280, 1117.500],
  ["TopMetal1", 3862.280, 1267.500],
  ["TopMetal1", 3862.280, 1417.500],
  ["TopMetal1", 4018.280, 67.500],
  ["TopMetal1", 4018.280, 217.500],
  ["TopMetal1", 4018.280, 367.500],
  ["TopMetal1", 4018.280, 517.500],
  ["TopMetal1", 4018.280, 667.500],
  ["TopMetal1", 4018.280, 817.500],
  ["TopMetal1", 4018.280, 967.500],
  ["TopMetal1", 4018.280, 1117.500],
  ["TopMetal1", 4018.280, 1267.500],
  ["TopMetal1", 4018.280, 1417.500],
  ["TopMetal1", 4174.280, 67.500],
  ["TopMetal1", 4174.280, 217.500],
  ["TopMetal1", 4174.280, 367.500],
  ["TopMetal1", 4174.280, 517.500],
  ["TopMetal1", 4174.280, 667.500],
  ["TopMetal1", 4174.280, 817.500],
  ["TopMetal1", 4174.280, 967.500],
  ["TopMetal1", 4174.280, 1117.500],
  ["TopMetal1", 4174.280, 1267.500],
  ["TopMetal1", 4174.280, 1417.500],
  ["TopMetal1", 4330.280, 67.500],
  ["TopMetal1", 4330.280, 217.500],
  ["TopMetal1", 4330.280, 367.500],
  ["TopMetal1", 4330.280, 517.500],
  ["TopMetal1", 4330.280, 667.500],
  ["TopMetal1", 4330.280, 817.500],
  ["TopMetal1", 4330.280, 967.500],
  ["TopMetal1", 4330.280, 1117.500],
  ["TopMetal1", 4330.280, 1267.500],
  ["TopMetal1", 4330.280, 1417.500],
  ["TopMetal1", 4422.560, 67.500],
  ["TopMetal1", 4422.560, 217.500],
  ["TopMetal1", 4422.560, 1417.500],
  ["TopMetal1", 4486.280, 67.500],
  ["TopMetal1", 4486.280, 217.500],
  ["TopMetal1", 4486.280, 367.500],
  ["TopMetal1", 4486.280, 517.500],
  ["TopMetal1", 4486.280, 667.500],
  ["TopMetal1", 4486.280, 817.500],
  ["TopMetal1", 4486.280, 967.500],
  ["TopMetal1", 4486.280, 1117.500],
  ["TopMetal1", 4486.280, 1267.500],
  ["TopMetal1", 4486.280, 1417.500],
  ["TopMetal1", 4642.280, 67.500],
  ["TopMetal1", 4642.280, 217.500],
  ["TopMetal1", 4642.280, 367.500],
  ["TopMetal1", 4642.280, 517.500],
  ["TopMetal1", 4642.280, 667.500],
  ["TopMetal1", 4642.280, 817.500],
  ["TopMetal1", 4642.280, 967.500],
  ["TopMetal1", 4642.280, 1117.500],
  ["TopMetal1", 4642.280, 1267.500],
  ["TopMetal1", 4642.280, 1417.500],
  ["TopMetal1", 4798.280, 67.500],
  ["TopMetal1", 4798.280, 217.500],
  ["TopMetal1", 4798.280, 367.500],
  ["TopMetal1", 4798.280, 517.500],
  ["TopMetal1", 4798.280, 667.500],
  ["TopMetal1", 4798.280, 817.500],
  ["TopMetal1", 4798.280, 967.500],
  ["TopMetal1", 4798.280, 1117.500],
  ["TopMetal1", 4798.280, 1267.500],
  ["TopMetal1", 4798.280, 1417.500],
  ["TopMetal1", 4954.280, 67.500],
  ["TopMetal1", 4954.280, 217.500],
  ["TopMetal1", 4954.280, 367.500],
  ["TopMetal1", 4954.280, 517.500],
  ["TopMetal1", 4954.280, 667.500],
  ["TopMetal1", 4954.280, 817.500],
  ["TopMetal1", 4954.280, 967.500],
  ["TopMetal1", 4954.280, 1117.500],
  ["TopMetal1", 4954.280, 1267.500],
  ["TopMetal1", 4954.280, 1417.500],
  ["TopMetal1", 5110.280, 67.500],
  ["TopMetal1", 5110.280, 217.500],
  ["TopMetal1", 5110.280, 367.500],
  ["TopMetal1", 5110.280, 517.500],
  ["TopMetal1", 5110.280, 667.500],
  ["TopMetal1", 5110.280, 817.500],
  ["TopMetal1", 5110.280, 967.500],
  ["TopMetal1", 5110.280, 1117.500],
  ["TopMetal1", 5110.280, 1267.500],
  ["TopMetal1", 5110.280, 1417.500],
  ["TopMetal1", 5266.280, 67.500],
  ["TopMetal1", 5266.280, 217.500],
  ["TopMetal1", 5266.280, 367.500],
  ["TopMetal1", 5266.280, 517.500],
  ["TopMetal1", 5266.280, 667.500],
  ["TopMetal1", 5266.280, 817.500],
  ["TopMetal1", 5266.280, 967.500],
  ["TopMetal1", 5266.280, 1117.500],
  ["TopMetal1", 5266.280, 1267.500],
  ["TopMetal1", 5266.280, 1417.500],
  ["TopMetal1", 5422.280, 67.500],
  ["TopMetal1", 5422.280, 217.500],
  ["TopMetal1", 5422.280, 367.500],
  ["TopMetal1", 5422.280, 517.500],
  ["TopMetal1", 5422.280, 667.500],
  ["TopMetal1", 5422.280, 817.500],
  ["TopMetal1", 5422.280, 967.500],
  ["TopMetal1", 5422.280, 1117.500],
  ["TopMetal1", 5422.280, 1267.500],
  ["TopMetal1", 5422.280, 1417.500],
  ["TopMetal1", 5578.280, 67.500],
  ["TopMetal1", 5578.280, 217.500],
  ["TopMetal1", 5578.280, 367.500],
  ["TopMetal1", 5578.280, 517.500],
  ["TopMetal1", 5578.280, 667.500],
  ["TopMetal1", 5578.280, 817.500],
  ["TopMetal1", 5578.280, 967.500],
  ["TopMetal1", 5578.280, 1117.500],
  ["TopMetal1", 5578.280, 1267.500],
  ["TopMetal1", 5578.280, 1417.500],
  ["TopMetal1", 5734.280, 67.500],
  ["TopMetal1", 5734.280, 217.500],
  ["TopMetal1", 5734.280, 367.500],
  ["TopMetal1", 5734.280, 517.500],
  ["TopMetal1", 5734.280, 667.500],
  ["TopMetal1", 5734.280, 817.500],
  ["TopMetal1", 5734.280, 967.500],
  ["TopMetal1", 5734.280, 1117.500],
  ["TopMetal1", 5734.280, 1267.500],
  ["TopMetal1", 5734.280, 1417.500],
  ["TopMetal1", 5890.280, 67.500],
  ["TopMetal1", 5890.280, 217.500],
  ["TopMetal1", 5890.280, 367.500],
  ["TopMetal1", 5890.280, 517.500],
  ["TopMetal1", 5890.280, 667.500],
  ["TopMetal1", 5890.280, 817.500],
  ["TopMetal1", 5890.280, 967.500],
  ["TopMetal1", 5890.280, 1117.500],
  ["TopMetal1", 5890.280, 1267.500],
  ["TopMetal1", 5890.280, 1417.500],
  ["TopMetal1", 6046.280, 67.500],
  ["TopMetal1", 6046.280, 217.500],
  ["TopMetal1", 6046.280, 367.500],
  ["TopMetal1", 6046.280, 517.500],
  ["TopMetal1", 6046.280, 667.500],
  ["TopMetal1", 6046.280, 817.500],
  ["TopMetal1", 6046.280, 967.500],
  ["TopMetal1", 6046.280, 1117.500],
  ["TopMetal1", 6046.280, 1267.500],
  ["TopMetal1", 6046.280, 1417.500],
  ["TopMetal1", 6202.280, 67.500],
  ["TopMetal1", 6202.280, 217.500],
  ["TopMetal1", 6202.280, 367.500],
  ["TopMetal1", 6202.280, 517.500],
  ["TopMetal1", 6202.280, 667.500],
  ["TopMetal1", 6202.280, 817.500],
  ["TopMetal1", 6202.280, 967.500],
  ["TopMetal1", 6202.280, 1117.500],
  ["TopMetal1", 6202.280, 1267.500],
  ["TopMetal1", 6202.280, 1417.500],
]
sources.VSS = [
  ["TopMetal1", 40.280, 142.500],
  ["TopMetal1", 40.280, 292.500],
  ["TopMetal1", 40.280, 442.500],
  ["TopMetal1", 40.280, 592.500],
  ["TopMetal1", 40.280, 742.500],
  ["TopMetal1", 40.280, 892.500],
  ["TopMetal1", 40.280, 1042.500],
  ["TopMetal1", 40.280, 1192.500],
  ["TopMetal1", 40.280, 1342.500],
  ["TopMetal1", 40.280, 1492.500],
  ["TopMetal1", 196.280, 142.500],
  ["TopMetal1", 196.280, 292.500],
  ["TopMetal1", 196.280, 442.500],
  ["TopMetal1", 196.280, 592.500],
  ["TopMetal1", 196.280, 742.500],
  ["TopMetal1", 196.280, 892.500],
  ["TopMetal1", 196.280, 1042.500],
  ["TopMetal1", 196.280, 1192.500],
  ["TopMetal1", 196.280, 1342.500],
  ["TopMetal1", 196.280, 1492.500],
  ["TopMetal1", 352.280, 142.500],
  ["TopMetal1", 352.280, 292.500],
  ["TopMetal1", 352.280, 442.500],
  ["TopMetal1", 352.280, 592.500],
  ["TopMetal1", 352.280, 742.500],
  ["TopMetal1", 352.280, 892.500],
  ["TopMetal1", 352.280, 1042.500],
  ["TopMetal1", 352.280, 1192.500],
  ["TopMetal1", 352.280, 1342.500],
  ["TopMetal1", 352.280, 1492.500],
  ["TopMetal1", 508.280, 142.500],
  ["TopMetal1", 508.280, 292.500],
  ["TopMetal1", 508.280, 442.500],
  ["TopMetal1", 508.280, 592.500],
  ["TopMetal1", 508.280, 742.500],
  ["TopMetal1", 508.280, 892.500],
  ["TopMetal1", 508.280, 1042.500],
  ["TopMetal1", 508.280, 1192.500],
  ["TopMetal1", 508.280, 1342.500],
  ["TopMetal1", 508.280, 1492.500],
  ["TopMetal1", 664.280, 142.500],
  ["TopMetal1", 664.280, 292.500],
  ["TopMetal1", 664.280, 442.500],
  ["TopMetal1", 664.280, 592.500],
  ["TopMetal1", 664.280, 742.500],
  ["TopMetal1", 664.280, 892.500],
  ["TopMetal1", 664.280, 1042.500],
  ["TopMetal1", 664.280, 1192.500],
  ["TopMetal1", 664.280, 1342.500],
  ["TopMetal1", 664.280, 1492.500],
  ["TopMetal1", 820.280, 142.500],
  ["TopMetal1", 820.280, 292.500],
  ["TopMetal1", 820.280, 442.500],
  ["TopMetal1", 820.280, 592.500],
  ["TopMetal1", 820.280, 742.500],
  ["TopMetal1", 820.280, 892.500],
  ["TopMetal1", 820.280, 1042.500],
  ["TopMetal1", 820.280, 1192.500],
  ["TopMetal1", 820.280, 1342.500],
  ["TopMetal1", 820.280, 1492.500],
  ["TopMetal1", 976.280, 142.500],
  ["TopMetal1", 976.280, 292.500],
  ["TopMetal1", 976.280, 442.500],
  ["TopMetal1", 976.280, 592.500],
  ["TopMetal1", 976.280, 742.500],
  ["TopMetal1", 976.280, 892.500],
  ["TopMetal1", 976.280, 1042.500],
  ["TopMetal1", 976.280, 1192.500],
  ["TopMetal1", 976.280, 1342.500],
  ["TopMetal1", 976.280, 1492.500],
  ["TopMetal1", 1132.280, 142.500],
  ["TopMetal1", 1132.280, 292.500],
  ["TopMetal1", 1132.280, 442.500],
  ["TopMetal1", 1132.280, 592.500],
  ["TopMetal1", 1132.280, 742.500],
  ["TopMetal1", 1132.280, 892.500],
  ["TopMetal1", 1132.280, 1042.500],
  ["TopMetal1", 1132.280, 1192.500],
  ["TopMetal1", 1132.280, 1342.500],
  ["TopMetal1", 1132.280, 1492.500],
  ["TopMetal1", 1288.280, 142.500],
  ["TopMetal1", 1288.280, 292.500],
  ["TopMetal1", 1288.280, 442.500],
  ["TopMetal1", 1288.280, 592.500],
  ["TopMetal1", 1288.280, 742.500],
  ["TopMetal1", 1288.280, 892.500],
  ["TopMetal1", 1288.280, 1042.500],
  ["TopMetal1", 1288.280, 1192.500],
  ["TopMetal1", 1288.280, 1342.500],
  ["TopMetal1", 1288.280, 1492.500],
  ["TopMetal1", 1444.280, 142.500],
  ["TopMetal1", 1444.280, 292.500],
  ["TopMetal1", 1444.280, 442.500],
  ["TopMetal1", 1444.280, 592.500],
  ["TopMetal1", 1444.280, 742.500],
  ["TopMetal1", 1444.280, 892.500],
  ["TopMetal1", 1444.280, 1042.500],
  ["TopMetal1", 1444.280, 1192.500],
  ["TopMetal1", 1444.280, 1342.500],
  ["TopMetal1", 1444.280, 1492.500],
  ["TopMetal1", 1600.280, 142.500],
  ["TopMetal1", 1600.280, 292.500],
  ["TopMetal1", 1600.280, 442.500],
  ["TopMetal1", 1600.280, 592.500],
  ["TopMetal1", 1600.280, 742.500],
  ["TopMetal1", 1600.280, 892.500],
  ["TopMetal1", 1600.280, 1042.500],
  ["TopMetal1", 1600.280, 1192.500],
  ["TopMetal1", 1600.280, 1342.500],
  ["TopMetal1", 1600.280, 1492.500],
  ["TopMetal1", 1756.280, 142.500],
  ["TopMetal1", 1756.280, 292.500],
  ["TopMetal1", 1756.280, 442.500],
  ["TopMetal1", 1756.280, 592.500],
  ["TopMetal1", 1756.280, 742.500],
  ["TopMetal1", 1756.280, 892.500],
  ["TopMetal1", 1756.280, 1042.500],
  ["TopMetal1", 1756.280, 1192.500],
  ["TopMetal1", 1756.280, 1342.500],
  ["TopMetal1", 1756.280, 1492.500],
  ["TopMetal1", 1818.800, 142.500],
  ["TopMetal1", 1818.800, 1342.500],
  ["TopMetal1", 1818.800, 1492.500],
  ["TopMetal1", 1912.280, 142.500],
  ["TopMetal1", 1912.280, 292.500],
  ["TopMetal1", 1912.280, 442.500],
  ["TopMetal1", 1912.280, 592.500],
  ["TopMetal1", 1912.280, 742.500],
  ["TopMetal1", 1912.280, 892.500],
  ["TopMetal1", 1912.280, 1042.500],
  ["TopMetal1", 1912.280, 1192.500],
  ["TopMetal1", 1912.280, 1342.500],
  ["TopMetal1", 1912.280, 1492.500],
  ["TopMetal1", 2068.280, 142.500],
  ["TopMetal1", 2068.280, 292.500],
  ["TopMetal1", 2068.280, 442.500],
  ["TopMetal1", 2068.280, 592.500],
  ["TopMetal1", 2068.280, 742.500],
  ["TopMetal1", 2068.280, 892.500],
  ["TopMetal1", 2068.280, 1042.500],
  ["TopMetal1", 2068.280, 1192.500],
  ["TopMetal1", 2068.280, 1342.500],
  ["TopMetal1", 2068.280, 1492.500],
  ["TopMetal1", 2224.280, 142.500],
  ["TopMetal1", 2224.280, 292.500],
  ["TopMetal1", 2224.280, 442.500],
  ["TopMetal1", 2224.280, 592.500],
  ["TopMetal1", 2224.280, 742.500],
  ["TopMetal1", 2224.280, 892.500],
  ["TopMetal1", 2224.280, 1042.500],
  ["TopMetal1", 2224.280, 1192.500],
  ["TopMetal1", 2224.280, 1342.500],
  ["TopMetal1", 2224.280, 1492.500],
  ["TopMetal1", 2380.280, 142.500],
  ["TopMetal1", 2380.280, 292.500],
  ["TopMetal1", 2380.280, 442.500],
  ["TopMetal1", 2380.280, 592.500],
  ["TopMetal1", 2380.280, 742.500],
  ["TopMetal1", 2380.280, 892.500],
  ["TopMetal1", 2380.280, 1042.500],
  ["TopMetal1", 2380.280, 1192.500],
  ["TopMetal1", 2380.280, 1342.500],
  ["TopMetal1", 2380.280, 1492.500],
  ["TopMetal1", 2536.280, 142.500],
  ["TopMetal1", 2536.280, 292.500],
  ["TopMetal1", 2536.280, 442.500],
  ["TopMetal1", 2536.280, 592.500],
  ["TopMetal1", 2536.280, 742.500],
  ["TopMetal1", 2536.280, 892.500],
  ["TopMetal1", 2536.280, 1042.500],
  ["TopMetal1", 2536.280, 1192.500],
  ["TopMetal1", 2536.280, 1342.500],
  ["TopMetal1", 2536.280, 1492.500],
  ["TopMetal1", 2692.280, 142.500],
  ["TopMetal1", 2692.280, 292.500],
  ["TopMetal1", 2692.280, 442.500],
  ["TopMetal1", 2692.280, 592.500],
  ["TopMetal1", 2692.280, 742.500],
  ["TopMetal1", 2692.280, 892.500],
  ["TopMetal1", 2692.280, 1042.500],
  ["TopMetal1", 2692.280, 1192.500],
  ["TopMetal1", 2692.280, 1342.500],
  ["TopMetal1", 2692.280, 1492.500],
  ["TopMetal1", 2848.280, 142.500],
  ["TopMetal1", 2848.280, 292.500],
  ["TopMetal1", 2848.280, 442.500],
  ["TopMetal1", 2848.280, 592.500],
  ["TopMetal1", 2848.280, 742.500],
  ["TopMetal1", 2848.280, 892.500],
  ["TopMetal1", 2848.280, 1042.500],
  ["TopMetal1", 2848.280, 1192.500],
  ["TopMetal1", 2848.280, 1342.500],
  ["TopMetal1", 2848.280, 1492.500],
  ["TopMetal1", 3004.280, 142.500],
  ["TopMetal1", 3004.280, 292.500],
  ["TopMetal1", 3004.280, 442.500],
  ["TopMetal1", 3004.280, 592.500],
  ["TopMetal1", 3004.280, 742.500],
  ["TopMetal1", 3004.280, 892.500],
  ["TopMetal1", 3004.280, 1042.500],
  ["TopMetal1", 3004.280, 1192.500],
  ["TopMetal1", 3004.280, 1342.500],
  ["TopMetal1", 3004.280, 1492.500],
  ["TopMetal1", 3160.280, 142.500],
  ["TopMetal1", 3160.280, 292.500],
  ["TopMetal1", 3160.280, 442.500],
  ["TopMetal1", 3160.280, 592.500],
  ["TopMetal1", 3160.280, 742.500],
  ["TopMetal1", 3160.280, 892.500],
  ["TopMetal1", 3160.280, 1042.500],
  ["TopMetal1", 3160.280, 1192.500],
  ["TopMetal1", 3160.280, 1342.500],
  ["TopMetal1", 3160.280, 1492.500],
  ["TopMetal1", 3316.280, 142.500],
  ["TopMetal1", 3316.280, 292.500],
  ["TopMetal1", 3316.280, 442.500],
  ["TopMetal1", 3316.280, 592.500],
  ["TopMetal1", 3316.280, 742.500],
  ["TopMetal1", 3316.280, 892.500],
  ["TopMetal1", 3316.280, 1042.500],
  ["TopMetal1", 3316.280, 1192.500],
  ["TopMetal1", 3316.280, 1342.500],
  ["TopMetal1", 3316.280, 1492.500],
  ["TopMetal1", 3472.280, 142.500],
  ["TopMetal1", 3472.280, 292.500],
  ["TopMetal1", 3472.280, 442.500],
  ["TopMetal1", 3472.280, 592.500],
  ["TopMetal1", 3472.280, 742.500],
  ["TopMetal1", 3472.280, 892.500],
  ["TopMetal1", 3472.280, 1042.500],
  ["TopMetal1", 3472.280, 1192.500],
  ["TopMetal1", 3472.280, 1342.500],
  ["TopMetal1", 3472.280, 1492.500],
  ["TopMetal1", 3628.280, 142.500],
  ["TopMetal1", 3628.280, 292.500],
  ["TopMetal1", 3628.280, 442.500],
  ["TopMetal1", 3628.280, 592.500],
  ["TopMetal1", 3628.280, 742.500],
  ["TopMetal1", 3628.280, 892.500],
  ["TopMetal1", 3628.280, 1042.500],
  ["TopMetal1", 3628.280, 1192.500],
  ["TopMetal1", 3628.280, 1342.500],
  ["TopMetal1", 3628.280, 1492.500],
  ["TopMetal1", 3784.280, 142.500],
  ["TopMetal1", 3784.280, 292.500],
  ["TopMetal1", 3784.280, 442.500],
  ["TopMetal1", 3784.280, 592.500],
  ["TopMetal1", 3784.280, 742.500],
  ["TopMetal1", 3784.280, 892.500],
  ["TopMetal1", 3784.280, 1042.500],
  ["TopMetal1", 3784.280, 1192.500],
  ["TopMetal1", 3784.280, 1342.500],
  ["TopMetal1", 3784.280, 1492.500],
  ["TopMetal1", 3940.280, 142.500],
  ["TopMetal1", 3940.280, 292.500],
  ["TopMetal1", 3940.280, 442.500],
  ["TopMetal1", 3940.280, 592.500],
  ["TopMetal1", 3940.280, 742.500],
  ["TopMetal1", 3940.280, 892.500],
  ["TopMetal1", 3940.280, 1042.500],
  ["TopMetal1", 3940.280, 1192.500],
  ["TopMetal1", 3940.280, 1342.500],
  ["TopMetal1", 3940.280, 1492.500],
  ["TopMetal1", 4096.280, 142.500],
  ["TopMetal1", 4096.280, 292.500],
  ["TopMetal1", 4096.280, 442.500],
  ["TopMetal1", 4096.280, 592.500],
  ["TopMetal1", 4096.280, 742.500],
  ["TopMetal1", 4096.280, 892.500],
  ["TopMetal1", 4096.280, 1042.500],
  ["TopMetal1", 4096.280, 1192.500],
  ["TopMetal1", 4096.280, 1342.500],
  ["TopMetal1", 4096.280, 1492.500],
  ["TopMetal1", 4252.280, 142.500],
  ["TopMetal1", 4252.280, 292.500],
  ["TopMetal1", 4252.280, 442.500],
  ["TopMetal1", 4252.280, 592.500],
  ["TopMetal1", 4252.280, 742.500],
  ["TopMetal1", 4252.280, 892.500],
  ["TopMetal1", 4252.280, 1042.500],
  ["TopMetal1", 4252.280, 1192.500],
  ["TopMetal1", 4252.280, 1342.500],
  ["TopMetal1", 4252.280, 1492.500],
  ["TopMetal1", 4408.280, 142.500],
  ["TopMetal1", 4408.280, 292.500],
  ["TopMetal1", 4408.280, 442.500],
  ["TopMetal1", 4408.280, 592.500],
  ["TopMetal1", 4408.280, 742.500],
  ["TopMetal1", 4408.280, 892.500],
  ["TopMetal1", 4408.280, 1042.500],
  ["TopMetal1", 4408.280, 1192.500],
  ["TopMetal1", 4408.280, 1342.500],
  ["TopMetal1", 4408.280, 1492.500],
  ["TopMetal1", 4429.400, 142.500],
  ["TopMetal1", 4429.400, 1342.500],
  ["TopMetal1", 4429.400, 1492.500],
  ["TopMetal1", 4564.280, 142.500],
  ["TopMetal1", 4564.280, 292.500],
  ["TopMetal1", 4564.280, 442.500],
  ["TopMetal1", 4564.280, 592.500],
  ["TopMetal1", 4564.280, 742.500],
  ["TopMetal1", 4564.280, 892.500],
  ["TopMetal1", 4564.280, 1042.500],
  ["TopMetal1", 4564.280, 1192.500],
  ["TopMetal1", 4564.280, 1342.500],
  ["TopMetal1", 4564.280, 1492.500],
  ["TopMetal1", 4720.280, 142.500],
  ["TopMetal1", 4720.280, 292.500],
  ["TopMetal1", 4720.280, 442.500],
  ["TopMetal1", 4720.280, 592.500],
  ["TopMetal1", 4720.280, 742.500],
  ["TopMetal1", 4720.280, 892.500],
  ["TopMetal1", 4720.280, 1042.500],
  ["TopMetal1", 4720.280, 1192.500],
  ["TopMetal1", 4720.280, 1342.500],
  ["TopMetal1", 4720.280, 1492.500],
  ["TopMetal1", 4876.280, 142.500],
  ["TopMetal1", 4876.280, 292.500],
  ["TopMetal1", 4876.280, 442.500],
  ["TopMetal1", 4876.280, 592.500],
  ["TopMetal1", 4876.280, 742.500],
  ["TopMetal1", 4876.280, 892.500],
  ["TopMetal1", 4876.280, 1042.500],
  ["TopMetal1", 4876.280, 1192.500],
  ["TopMetal1", 4876.280, 1342.500],
  ["TopMetal1", 4876.280, 1492.500],
  ["TopMetal1", 5032.280, 142.500],
  ["TopMetal1", 5032.280, 292.500],
  ["TopMetal1", 5032.280, 442.500],
  ["TopMetal1", 5032.280, 592.500],
  ["TopMetal1", 5032.280, 742.500],
  ["TopMetal1", 5032.280, 892.500],
  ["TopMetal1", 5032.280, 1042.500],
  ["TopMetal1", 5032.280, 1192.500],
  ["TopMetal1", 5032.280, 1342.500],
  ["TopMetal1", 5032.280, 1492.500],
  ["TopMetal1", 5188.280, 142.500],
  ["TopMetal1", 5188.280, 292.500],
  ["TopMetal1", 5188.280, 442.500],
  ["TopMetal1", 5188.280, 592.500],
  ["TopMetal1", 5188.280, 742.500],
  ["TopMetal1", 5188.280, 892.500],
  ["TopMetal1", 5188.280, 1042.500],
  ["TopMetal1", 5188.280, 1192.500],
  ["TopMetal1", 5188.280, 1342.500],
  ["TopMetal1", 5188.280, 1492.500],
  ["TopMetal1", 5344.280, 142.500],
  ["TopMetal1", 5344.280, 292.500],
  ["TopMetal1", 5344.280, 442.500],
  ["TopMetal1", 5344.280, 592.500],
  ["TopMetal1", 5344.280, 742.500],
  ["TopMetal1", 5344.280, 892.500],
  ["TopMetal1", 5344.280, 1042.500],
  ["TopMetal1", 5344.280, 1192.500],
  ["TopMetal1", 5344.280, 1342.500],
  ["TopMetal1", 5344.280, 1492.500],
  ["TopMetal1", 5500.280, 142.500],
  ["TopMetal1", 5500.280, 292.500],
  ["TopMetal1", 5500.280, 442.500],
  ["TopMetal1", 5500.280, 592.500],
  ["TopMetal1", 5500.280, 742.500],
  ["TopMetal1", 5500.280, 892.500],
  ["TopMetal1", 5500.280, 1042.500],
  ["TopMetal1", 5500.280, 1192.500],
  ["TopMetal1", 5500.280, 1342.500],
  ["TopMetal1", 5500.280, 1492.500],
  ["TopMetal1", 5656.280, 142.500],
  ["TopMetal1", 5656.280, 292.500],
  ["TopMetal1", 5656.280, 442.500],
  ["TopMetal1", 5656.280, 592.500],
  ["TopMetal1", 5656.280, 742.500],
  ["TopMetal1", 5656.280, 892.500],
  ["TopMetal1", 5656.280, 1042.500],
  ["TopMetal1", 5656.280, 1192.500],
  ["TopMetal1", 5656.280, 1342.500],
  ["TopMetal1", 5656.280, 1492.500],
  ["TopMetal1", 5812.280, 142.500],
  ["TopMetal1", 5812.280, 292.500],
  ["TopMetal1", 5812.280, 442.500],
  ["TopMetal1", 5812.280, 592.500],
  ["TopMetal1", 5812.280, 742.500],
  ["TopMetal1", 5812.280, 892.500],
  ["TopMetal1", 5812.280, 1042.500],
  ["TopMetal1", 5812.280, 1192.500],
  ["TopMetal1", 5812.280, 1342.500],
  ["TopMetal1", 5812.280, 1492.500],
  ["TopMetal1", 5968.280, 142.500],
  ["TopMetal1", 5968.280, 292.500],
  ["TopMetal1", 5968.280, 442.500],
  ["TopMetal1", 5968.280, 592.500],
  ["TopMetal1", 5968.280, 742.500],
  ["TopMetal1", 5968.280, 892.500],
  ["TopMetal1", 5968.280, 1042.500],
  ["TopMetal1", 5968.280, 1192.500],
  ["TopMetal1", 5968.280, 1342.500],
  ["TopMetal1", 5968.280, 1492.500],
  ["TopMetal1", 6124.280, 142.500],
  ["TopMetal1", 6124.280, 292.500],
  ["TopMetal1", 6124.280, 442.500],
  ["TopMetal1", 6124.280, 592.500],
  ["TopMetal1", 6124.280, 742.500],
  ["TopMetal1", 6124.280, 892.500],
  ["TopMetal1", 6124.280, 1042.500],
  ["TopMetal1", 6124.280, 1192.500],
  ["TopMetal1", 6124.280, 1342.500],
  ["TopMetal1", 6124.280, 1492.500],
]
