# Written by scripts/supply_sources.py from build/flow/arf_top/route.def; do not edit.
# The chip's TopMetal2 grid: horizontal straps 15 um wide, a VDD and VSS pair every 150 um,
# VDD centred 67.5 um and VSS 142.5 um above the die's south edge. Each point is a
# crossing of a TopMetal2 strap with a TopMetal1 strap of the same net.
[power]
sources.VDD = [
  ["TopMetal1", 123.200, 67.500],
  ["TopMetal1", 123.200, 217.500],
  ["TopMetal1", 123.200, 367.500],
  ["TopMetal1", 123.200, 517.500],
  ["TopMetal1", 123.200, 667.500],
  ["TopMetal1", 123.200, 817.500],
  ["TopMetal1", 123.200, 967.500],
  ["TopMetal1", 123.200, 1117.500],
  ["TopMetal1", 123.200, 1267.500],
  ["TopMetal1", 123.200, 1417.500],
  ["TopMetal1", 123.200, 1567.500],
  ["TopMetal1", 289.040, 67.500],
  ["TopMetal1", 289.040, 217.500],
  ["TopMetal1", 289.040, 367.500],
  ["TopMetal1", 289.040, 517.500],
  ["TopMetal1", 289.040, 667.500],
  ["TopMetal1", 289.040, 817.500],
  ["TopMetal1", 289.040, 967.500],
  ["TopMetal1", 289.040, 1117.500],
  ["TopMetal1", 289.040, 1267.500],
  ["TopMetal1", 289.040, 1417.500],
  ["TopMetal1", 289.040, 1567.500],
  ["TopMetal1", 454.880, 67.500],
  ["TopMetal1", 454.880, 217.500],
  ["TopMetal1", 454.880, 367.500],
  ["TopMetal1", 454.880, 517.500],
  ["TopMetal1", 454.880, 667.500],
  ["TopMetal1", 454.880, 817.500],
  ["TopMetal1", 454.880, 967.500],
  ["TopMetal1", 454.880, 1117.500],
  ["TopMetal1", 454.880, 1267.500],
  ["TopMetal1", 454.880, 1417.500],
  ["TopMetal1", 454.880, 1567.500],
  ["TopMetal1", 620.720, 67.500],
  ["TopMetal1", 620.720, 217.500],
  ["TopMetal1", 620.720, 367.500],
  ["TopMetal1", 620.720, 517.500],
  ["TopMetal1", 620.720, 667.500],
  ["TopMetal1", 620.720, 817.500],
  ["TopMetal1", 620.720, 967.500],
  ["TopMetal1", 620.720, 1117.500],
  ["TopMetal1", 620.720, 1267.500],
  ["TopMetal1", 620.720, 1417.500],
  ["TopMetal1", 620.720, 1567.500],
  ["TopMetal1", 786.560, 67.500],
  ["TopMetal1", 786.560, 217.500],
  ["TopMetal1", 786.560, 367.500],
  ["TopMetal1", 786.560, 517.500],
  ["TopMetal1", 786.560, 667.500],
  ["TopMetal1", 786.560, 817.500],
  ["TopMetal1", 786.560, 967.500],
  ["TopMetal1", 786.560, 1117.500],
  ["TopMetal1", 786.560, 1267.500],
  ["TopMetal1", 786.560, 1417.500],
  ["TopMetal1", 786.560, 1567.500],
  ["TopMetal1", 952.400, 67.500],
  ["TopMetal1", 952.400, 217.500],
  ["TopMetal1", 952.400, 367.500],
  ["TopMetal1", 952.400, 517.500],
  ["TopMetal1", 952.400, 667.500],
  ["TopMetal1", 952.400, 817.500],
  ["TopMetal1", 952.400, 967.500],
  ["TopMetal1", 952.400, 1117.500],
  ["TopMetal1", 952.400, 1267.500],
  ["TopMetal1", 952.400, 1417.500],
  ["TopMetal1", 952.400, 1567.500],
  ["TopMetal1", 1118.240, 67.500],
  ["TopMetal1", 1118.240, 217.500],
  ["TopMetal1", 1118.240, 367.500],
  ["TopMetal1", 1118.240, 517.500],
  ["TopMetal1", 1118.240, 667.500],
  ["TopMetal1", 1118.240, 817.500],
  ["TopMetal1", 1118.240, 967.500],
  ["TopMetal1", 1118.240, 1117.500],
  ["TopMetal1", 1118.240, 1267.500],
  ["TopMetal1", 1118.240, 1417.500],
  ["TopMetal1", 1118.240, 1567.500],
  ["TopMetal1", 1284.080, 67.500],
  ["TopMetal1", 1284.080, 217.500],
  ["TopMetal1", 1284.080, 367.500],
  ["TopMetal1", 1284.080, 517.500],
  ["TopMetal1", 1284.080, 667.500],
  ["TopMetal1", 1284.080, 817.500],
  ["TopMetal1", 1284.080, 967.500],
  ["TopMetal1", 1284.080, 1117.500],
  ["TopMetal1", 1284.080, 1267.500],
  ["TopMetal1", 1284.080, 1417.500],
  ["TopMetal1", 1284.080, 1567.500],
  ["TopMetal1", 1449.920, 67.500],
  ["TopMetal1", 1449.920, 217.500],
  ["TopMetal1", 1449.920, 367.500],
  ["TopMetal1", 1449.920, 517.500],
  ["TopMetal1", 1449.920, 667.500],
  ["TopMetal1", 1449.920, 817.500],
  ["TopMetal1", 1449.920, 967.500],
  ["TopMetal1", 1449.920, 1117.500],
  ["TopMetal1", 1449.920, 1267.500],
  ["TopMetal1", 1449.920, 1417.500],
  ["TopMetal1", 1449.920, 1567.500],
  ["TopMetal1", 1615.760, 67.500],
  ["TopMetal1", 1615.760, 217.500],
  ["TopMetal1", 1615.760, 367.500],
  ["TopMetal1", 1615.760, 517.500],
  ["TopMetal1", 1615.760, 667.500],
  ["TopMetal1", 1615.760, 817.500],
  ["TopMetal1", 1615.760, 967.500],
  ["TopMetal1", 1615.760, 1117.500],
  ["TopMetal1", 1615.760, 1267.500],
  ["TopMetal1", 1615.760, 1417.500],
  ["TopMetal1", 1615.760, 1567.500],
  ["TopMetal1", 1781.600, 67.500],
  ["TopMetal1", 1781.600, 217.500],
  ["TopMetal1", 1781.600, 367.500],
  ["TopMetal1", 1781.600, 517.500],
  ["TopMetal1", 1781.600, 667.500],
  ["TopMetal1", 1781.600, 817.500],
  ["TopMetal1", 1781.600, 967.500],
  ["TopMetal1", 1781.600, 1117.500],
  ["TopMetal1", 1781.600, 1267.500],
  ["TopMetal1", 1781.600, 1417.500],
  ["TopMetal1", 1781.600, 1567.500],
  ["TopMetal1", 1947.440, 67.500],
  ["TopMetal1", 1947.440, 217.500],
  ["TopMetal1", 1947.440, 367.500],
  ["TopMetal1", 1947.440, 517.500],
  ["TopMetal1", 1947.440, 667.500],
  ["TopMetal1", 1947.440, 817.500],
  ["TopMetal1", 1947.440, 967.500],
  ["TopMetal1", 1947.440, 1117.500],
  ["TopMetal1", 1947.440, 1267.500],
  ["TopMetal1", 1947.440, 1417.500],
  ["TopMetal1", 1947.440, 1567.500],
  ["TopMetal1", 2010.320, 67.500],
  ["TopMetal1", 2010.320, 217.500],
  ["TopMetal1", 2010.320, 1567.500],
  ["TopMetal1", 2113.280, 67.500],
  ["TopMetal1", 2113.280, 217.500],
  ["TopMetal1", 2113.280, 367.500],
  ["TopMetal1", 2113.280, 517.500],
  ["TopMetal1", 2113.280, 667.500],
  ["TopMetal1", 2113.280, 817.500],
  ["TopMetal1", 2113.280, 967.500],
  ["TopMetal1", 2113.280, 1117.500],
  ["TopMetal1", 2113.280, 1267.500],
  ["TopMetal1", 2113.280, 1417.500],
  ["TopMetal1", 2113.280, 1567.500],
  ["TopMetal1", 2279.120, 67.500],
  ["TopMetal1", 2279.120, 217.500],
  ["TopMetal1", 2279.120, 367.500],
  ["TopMetal1", 2279.120, 517.500],
  ["TopMetal1", 2279.120, 667.500],
  ["TopMetal1", 2279.120, 817.500],
  ["TopMetal1", 2279.120, 967.500],
  ["TopMetal1", 2279.120, 1117.500],
  ["TopMetal1", 2279.120, 1267.500],
  ["TopMetal1", 2279.120, 1417.500],
  ["TopMetal1", 2279.120, 1567.500],
  ["TopMetal1", 2444.960, 67.500],
  ["TopMetal1", 2444.960, 217.500],
  ["TopMetal1", 2444.960, 367.500],
  ["TopMetal1", 2444.960, 517.500],
  ["TopMetal1", 2444.960, 667.500],
  ["TopMetal1", 2444.960, 817.500],
  ["TopMetal1", 2444.960, 967.500],
  ["TopMetal1", 2444.960, 1117.500],
  ["TopMetal1", 2444.960, 1267.500],
  ["TopMetal1", 2444.960, 1417.500],
  ["TopMetal1", 2444.960, 1567.500],
  ["TopMetal1", 2610.800, 67.500],
  ["TopMetal1", 2610.800, 217.500],
  ["TopMetal1", 2610.800, 367.500],
  ["TopMetal1", 2610.800, 517.500],
  ["TopMetal1", 2610.800, 667.500],
  ["TopMetal1", 2610.800, 817.500],
  ["TopMetal1", 2610.800, 967.500],
  ["TopMetal1", 2610.800, 1117.500],
  ["TopMetal1", 2610.800, 1267.500],
  ["TopMetal1", 2610.800, 1417.500],
  ["TopMetal1", 2610.800, 1567.500],
  ["TopMetal1", 2776.640, 67.500],
  ["TopMetal1", 2776.640, 217.500],
  ["TopMetal1", 2776.640, 367.500],
  ["TopMetal1", 2776.640, 517.500],
  ["TopMetal1", 2776.640, 667.500],
  ["TopMetal1", 2776.640, 817.500],
  ["TopMetal1", 2776.640, 967.500],
  ["TopMetal1", 2776.640, 1117.500],
  ["TopMetal1", 2776.640, 1267.500],
  ["TopMetal1", 2776.640, 1417.500],
  ["TopMetal1", 2776.640, 1567.500],
  ["TopMetal1", 2942.480, 67.500],
  ["TopMetal1", 2942.480, 217.500],
  ["TopMetal1", 2942.480, 367.500],
  ["TopMetal1", 2942.480, 517.500],
  ["TopMetal1", 2942.480, 667.500],
  ["TopMetal1", 2942.480, 817.500],
  ["TopMetal1", 2942.480, 967.500],
  ["TopMetal1", 2942.480, 1117.500],
  ["TopMetal1", 2942.480, 1267.500],
  ["TopMetal1", 2942.480, 1417.500],
  ["TopMetal1", 2942.480, 1567.500],
  ["TopMetal1", 3108.320, 67.500],
  ["TopMetal1", 3108.320, 217.500],
  ["TopMetal1", 3108.320, 367.500],
  ["TopMetal1", 3108.320, 517.500],
  ["TopMetal1", 3108.320, 667.500],
  ["TopMetal1", 3108.320, 817.500],
  ["TopMetal1", 3108.320, 967.500],
  ["TopMetal1", 3108.320, 1117.500],
  ["TopMetal1", 3108.320, 1267.500],
  ["TopMetal1", 3108.320, 1417.500],
  ["TopMetal1", 3108.320, 1567.500],
  ["TopMetal1", 3274.160, 67.500],
  ["TopMetal1", 3274.160, 217.500],
  ["TopMetal1", 3274.160, 367.500],
  ["TopMetal1", 3274.160, 517.500],
  ["TopMetal1", 3274.160, 667.500],
  ["TopMetal1", 3274.160, 817.500],
  ["TopMetal1", 3274.160, 967.500],
  ["TopMetal1", 3274.160, 1117.500],
  ["TopMetal1", 3274.160, 1267.500],
  ["TopMetal1", 3274.160, 1417.500],
  ["TopMetal1", 3274.160, 1567.500],
  ["TopMetal1", 3440.000, 67.500],
  ["TopMetal1", 3440.000, 217.500],
  ["TopMetal1", 3440.000, 367.500],
  ["TopMetal1", 3440.000, 517.500],
  ["TopMetal1", 3440.000, 667.500],
  ["TopMetal1", 3440.000, 817.500],
  ["TopMetal1", 3440.000, 967.500],
  ["TopMetal1", 3440.000, 1117.500],
  ["TopMetal1", 3440.000, 1267.500],
  ["TopMetal1", 3440.000, 1417.500],
  ["TopMetal1", 3440.000, 1567.500],
  ["TopMetal1", 3605.840, 67.500],
  ["TopMetal1", 3605.840, 217.500],
  ["TopMetal1", 3605.840, 367.500],
  ["TopMetal1", 3605.840, 517.500],
  ["TopMetal1", 3605.840, 667.500],
  ["TopMetal1", 3605.840, 817.500],
  ["TopMetal1", 3605.840, 967.500],
  ["TopMetal1", 3605.840, 1117.500],
  ["TopMetal1", 3605.840, 1267.500],
  ["TopMetal1", 3605.840, 1417.500],
  ["TopMetal1", 3605.840, 1567.500],
  ["TopMetal1", 3771.680, 67.500],
  ["TopMetal1", 3771.680, 217.500],
  ["TopMetal1", 3771.680, 367.500],
  ["TopMetal1", 3771.680, 517.500],
  ["TopMetal1", 3771.680, 667.500],
  ["TopMetal1", 3771.680, 817.500],
  ["TopMetal1", 3771.680, 967.500],
  ["TopMetal1", 3771.680, 1117.500],
  ["TopMetal1", 3771.680, 1267.500],
  ["TopMetal1", 3771.680, 1417.500],
  ["TopMetal1", 3771.680, 1567.500],
  ["TopMetal1", 3937.520, 67.500],
  ["TopMetal1", 3937.520, 217.500],
  ["TopMetal1", 3937.520, 367.500],
  ["TopMetal1", 3937.520, 517.500],
  ["TopMetal1", 3937.520, 667.500],
  ["TopMetal1", 3937.520, 817.500],
  ["TopMetal1", 3937.520, 967.500],
  ["TopMetal1", 3937.520, 1117.500],
  ["TopMetal1", 3937.520, 1267.500],
  ["TopMetal1", 3937.520, 1417.500],
  ["TopMetal1", 3937.520, 1567.500],
  ["TopMetal1", 4103.360, 67.500],
  ["TopMetal1", 4103.360, 217.500],
  ["TopMetal1", 4103.360, 367.500],
  ["TopMetal1", 4103.360, 517.500],
  ["TopMetal1", 4103.360, 667.500],
  ["TopMetal1", 4103.360, 817.500],
  ["TopMetal1", 4103.360, 967.500],
  ["TopMetal1", 4103.360, 1117.500],
  ["TopMetal1", 4103.360, 1267.500],
  ["TopMetal1", 4103.360, 1417.500],
  ["TopMetal1", 4103.360, 1567.500],
  ["TopMetal1", 4269.200, 67.500],
  ["TopMetal1", 4269.200, 217.500],
  ["TopMetal1", 4269.200, 367.500],
  ["TopMetal1", 4269.200, 517.500],
  ["TopMetal1", 4269.200, 667.500],
  ["TopMetal1", 4269.200, 817.500],
  ["TopMetal1", 4269.200, 967.500],
  ["TopMetal1", 4269.200, 1117.500],
  ["TopMetal1", 4269.200, 1267.500],
  ["TopMetal1", 4269.200, 1417.500],
  ["TopMetal1", 4269.200, 1567.500],
  ["TopMetal1", 4435.040, 67.500],
  ["TopMetal1", 4435.040, 217.500],
  ["TopMetal1", 4435.040, 367.500],
  ["TopMetal1", 4435.040, 517.500],
  ["TopMetal1", 4435.040, 667.500],
  ["TopMetal1", 4435.040, 817.500],
  ["TopMetal1", 4435.040, 967.500],
  ["TopMetal1", 4435.040, 1117.500],
  ["TopMetal1", 4435.040, 1267.500],
  ["TopMetal1", 4435.040, 1417.500],
  ["TopMetal1", 4435.040, 1567.500],
  ["TopMetal1", 4600.880, 67.500],
  ["TopMetal1", 4600.880, 217.500],
  ["TopMetal1", 4600.880, 367.500],
  ["TopMetal1", 4600.880, 517.500],
  ["TopMetal1", 4600.880, 667.500],
  ["TopMetal1", 4600.880, 817.500],
  ["TopMetal1", 4600.880, 967.500],
  ["TopMetal1", 4600.880, 1117.500],
  ["TopMetal1", 4600.880, 1267.500],
  ["TopMetal1", 4600.880, 1417.500],
  ["TopMetal1", 4600.880, 1567.500],
  ["TopMetal1", 4618.640, 67.500],
  ["TopMetal1", 4618.640, 217.500],
  ["TopMetal1", 4618.640, 1567.500],
  ["TopMetal1", 4766.720, 67.500],
  ["TopMetal1", 4766.720, 217.500],
  ["TopMetal1", 4766.720, 367.500],
  ["TopMetal1", 4766.720, 517.500],
  ["TopMetal1", 4766.720, 667.500],
  ["TopMetal1", 4766.720, 817.500],
  ["TopMetal1", 4766.720, 967.500],
  ["TopMetal1", 4766.720, 1117.500],
  ["TopMetal1", 4766.720, 1267.500],
  ["TopMetal1", 4766.720, 1417.500],
  ["TopMetal1", 4766.720, 1567.500],
  ["TopMetal1", 4932.560, 67.500],
  ["TopMetal1", 4932.560, 217.500],
  ["TopMetal1", 4932.560, 367.500],
  ["TopMetal1", 4932.560, 517.500],
  ["TopMetal1", 4932.560, 667.500],
  ["TopMetal1", 4932.560, 817.500],
  ["TopMetal1", 4932.560, 967.500],
  ["TopMetal1", 4932.560, 1117.500],
  ["TopMetal1", 4932.560, 1267.500],
  ["TopMetal1", 4932.560, 1417.500],
  ["TopMetal1", 4932.560, 1567.500],
  ["TopMetal1", 5098.400, 67.500],
  ["TopMetal1", 5098.400, 217.500],
  ["TopMetal1", 5098.400, 367.500],
  ["TopMetal1", 5098.400, 517.500],
  ["TopMetal1", 5098.400, 667.500],
  ["TopMetal1", 5098.400, 817.500],
  ["TopMetal1", 5098.400, 967.500],
  ["TopMetal1", 5098.400, 1117.500],
  ["TopMetal1", 5098.400, 1267.500],
  ["TopMetal1", 5098.400, 1417.500],
  ["TopMetal1", 5098.400, 1567.500],
  ["TopMetal1", 5264.240, 67.500],
  ["TopMetal1", 5264.240, 217.500],
  ["TopMetal1", 5264.240, 367.500],
  ["TopMetal1", 5264.240, 517.500],
  ["TopMetal1", 5264.240, 667.500],
  ["TopMetal1", 5264.240, 817.500],
  ["TopMetal1", 5264.240, 967.500],
  ["TopMetal1", 5264.240, 1117.500],
  ["TopMetal1", 5264.240, 1267.500],
  ["TopMetal1", 5264.240, 1417.500],
  ["TopMetal1", 5264.240, 1567.500],
  ["TopMetal1", 5430.080, 67.500],
  ["TopMetal1", 5430.080, 217.500],
  ["TopMetal1", 5430.080, 367.500],
  ["TopMetal1", 5430.080, 517.500],
  ["TopMetal1", 5430.080, 667.500],
  ["TopMetal1", 5430.080, 817.500],
  ["TopMetal1", 5430.080, 967.500],
  ["TopMetal1", 5430.080, 1117.500],
  ["TopMetal1", 5430.080, 1267.500],
  ["TopMetal1", 5430.080, 1417.500],
  ["TopMetal1", 5430.080, 1567.500],
  ["TopMetal1", 5595.920, 67.500],
  ["TopMetal1", 5595.920, 217.500],
  ["TopMetal1", 5595.920, 367.500],
  ["TopMetal1", 5595.920, 517.500],
  ["TopMetal1", 5595.920, 667.500],
  ["TopMetal1", 5595.920, 817.500],
  ["TopMetal1", 5595.920, 967.500],
  ["TopMetal1", 5595.920, 1117.500],
  ["TopMetal1", 5595.920, 1267.500],
  ["TopMetal1", 5595.920, 1417.500],
  ["TopMetal1", 5595.920, 1567.500],
  ["TopMetal1", 5761.760, 67.500],
  ["TopMetal1", 5761.760, 217.500],
  ["TopMetal1", 5761.760, 367.500],
  ["TopMetal1", 5761.760, 517.500],
  ["TopMetal1", 5761.760, 667.500],
  ["TopMetal1", 5761.760, 817.500],
  ["TopMetal1", 5761.760, 967.500],
  ["TopMetal1", 5761.760, 1117.500],
  ["TopMetal1", 5761.760, 1267.500],
  ["TopMetal1", 5761.760, 1417.500],
  ["TopMetal1", 5761.760, 1567.500],
  ["TopMetal1", 5927.600, 67.500],
  ["TopMetal1", 5927.600, 217.500],
  ["TopMetal1", 5927.600, 367.500],
  ["TopMetal1", 5927.600, 517.500],
  ["TopMetal1", 5927.600, 667.500],
  ["TopMetal1", 5927.600, 817.500],
  ["TopMetal1", 5927.600, 967.500],
  ["TopMetal1", 5927.600, 1117.500],
  ["TopMetal1", 5927.600, 1267.500],
  ["TopMetal1", 5927.600, 1417.500],
  ["TopMetal1", 5927.600, 1567.500],
  ["TopMetal1", 6093.440, 67.500],
  ["TopMetal1", 6093.440, 217.500],
  ["TopMetal1", 6093.440, 367.500],
  ["TopMetal1", 6093.440, 517.500],
  ["TopMetal1", 6093.440, 667.500],
  ["TopMetal1", 6093.440, 817.500],
  ["TopMetal1", 6093.440, 967.500],
  ["TopMetal1", 6093.440, 1117.500],
  ["TopMetal1", 6093.440, 1267.500],
  ["TopMetal1", 6093.440, 1417.500],
  ["TopMetal1", 6093.440, 1567.500],
  ["TopMetal1", 6259.280, 67.500],
  ["TopMetal1", 6259.280, 217.500],
  ["TopMetal1", 6259.280, 367.500],
  ["TopMetal1", 6259.280, 517.500],
  ["TopMetal1", 6259.280, 667.500],
  ["TopMetal1", 6259.280, 817.500],
  ["TopMetal1", 6259.280, 967.500],
  ["TopMetal1", 6259.280, 1117.500],
  ["TopMetal1", 6259.280, 1267.500],
  ["TopMetal1", 6259.280, 1417.500],
  ["TopMetal1", 6259.280, 1567.500],
  ["TopMetal1", 6425.120, 67.500],
  ["TopMetal1", 6425.120, 217.500],
  ["TopMetal1", 6425.120, 367.500],
  ["TopMetal1", 6425.120, 517.500],
  ["TopMetal1", 6425.120, 667.500],
  ["TopMetal1", 6425.120, 817.500],
  ["TopMetal1", 6425.120, 967.500],
  ["TopMetal1", 6425.120, 1117.500],
  ["TopMetal1", 6425.120, 1267.500],
  ["TopMetal1", 6425.120, 1417.500],
  ["TopMetal1", 6425.120, 1567.500],
  ["TopMetal1", 6590.960, 67.500],
  ["TopMetal1", 6590.960, 217.500],
  ["TopMetal1", 6590.960, 367.500],
  ["TopMetal1", 6590.960, 517.500],
  ["TopMetal1", 6590.960, 667.500],
  ["TopMetal1", 6590.960, 817.500],
  ["TopMetal1", 6590.960, 967.500],
  ["TopMetal1", 6590.960, 1117.500],
  ["TopMetal1", 6590.960, 1267.500],
  ["TopMetal1", 6590.960, 1417.500],
  ["TopMetal1", 6590.960, 1567.500],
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
  ["TopMetal1", 40.280, 1642.500],
  ["TopMetal1", 206.120, 142.500],
  ["TopMetal1", 206.120, 292.500],
  ["TopMetal1", 206.120, 442.500],
  ["TopMetal1", 206.120, 592.500],
  ["TopMetal1", 206.120, 742.500],
  ["TopMetal1", 206.120, 892.500],
  ["TopMetal1", 206.120, 1042.500],
  ["TopMetal1", 206.120, 1192.500],
  ["TopMetal1", 206.120, 1342.500],
  ["TopMetal1", 206.120, 1492.500],
  ["TopMetal1", 206.120, 1642.500],
  ["TopMetal1", 371.960, 142.500],
  ["TopMetal1", 371.960, 292.500],
  ["TopMetal1", 371.960, 442.500],
  ["TopMetal1", 371.960, 592.500],
  ["TopMetal1", 371.960, 742.500],
  ["TopMetal1", 371.960, 892.500],
  ["TopMetal1", 371.960, 1042.500],
  ["TopMetal1", 371.960, 1192.500],
  ["TopMetal1", 371.960, 1342.500],
  ["TopMetal1", 371.960, 1492.500],
  ["TopMetal1", 371.960, 1642.500],
  ["TopMetal1", 537.800, 142.500],
  ["TopMetal1", 537.800, 292.500],
  ["TopMetal1", 537.800, 442.500],
  ["TopMetal1", 537.800, 592.500],
  ["TopMetal1", 537.800, 742.500],
  ["TopMetal1", 537.800, 892.500],
  ["TopMetal1", 537.800, 1042.500],
  ["TopMetal1", 537.800, 1192.500],
  ["TopMetal1", 537.800, 1342.500],
  ["TopMetal1", 537.800, 1492.500],
  ["TopMetal1", 537.800, 1642.500],
  ["TopMetal1", 703.640, 142.500],
  ["TopMetal1", 703.640, 292.500],
  ["TopMetal1", 703.640, 442.500],
  ["TopMetal1", 703.640, 592.500],
  ["TopMetal1", 703.640, 742.500],
  ["TopMetal1", 703.640, 892.500],
  ["TopMetal1", 703.640, 1042.500],
  ["TopMetal1", 703.640, 1192.500],
  ["TopMetal1", 703.640, 1342.500],
  ["TopMetal1", 703.640, 1492.500],
  ["TopMetal1", 703.640, 1642.500],
  ["TopMetal1", 869.480, 142.500],
  ["TopMetal1", 869.480, 292.500],
  ["TopMetal1", 869.480, 442.500],
  ["TopMetal1", 869.480, 592.500],
  ["TopMetal1", 869.480, 742.500],
  ["TopMetal1", 869.480, 892.500],
  ["TopMetal1", 869.480, 1042.500],
  ["TopMetal1", 869.480, 1192.500],
  ["TopMetal1", 869.480, 1342.500],
  ["TopMetal1", 869.480, 1492.500],
  ["TopMetal1", 869.480, 1642.500],
  ["TopMetal1", 1035.320, 142.500],
  ["TopMetal1", 1035.320, 292.500],
  ["TopMetal1", 1035.320, 442.500],
  ["TopMetal1", 1035.320, 592.500],
  ["TopMetal1", 1035.320, 742.500],
  ["TopMetal1", 1035.320, 892.500],
  ["TopMetal1", 1035.320, 1042.500],
  ["TopMetal1", 1035.320, 1192.500],
  ["TopMetal1", 1035.320, 1342.500],
  ["TopMetal1", 1035.320, 1492.500],
  ["TopMetal1", 1035.320, 1642.500],
  ["TopMetal1", 1201.160, 142.500],
  ["TopMetal1", 1201.160, 292.500],
  ["TopMetal1", 1201.160, 442.500],
  ["TopMetal1", 1201.160, 592.500],
  ["TopMetal1", 1201.160, 742.500],
  ["TopMetal1", 1201.160, 892.500],
  ["TopMetal1", 1201.160, 1042.500],
  ["TopMetal1", 1201.160, 1192.500],
  ["TopMetal1", 1201.160, 1342.500],
  ["TopMetal1", 1201.160, 1492.500],
  ["TopMetal1", 1201.160, 1642.500],
  ["TopMetal1", 1367.000, 142.500],
  ["TopMetal1", 1367.000, 292.500],
  ["TopMetal1", 1367.000, 442.500],
  ["TopMetal1", 1367.000, 592.500],
  ["TopMetal1", 1367.000, 742.500],
  ["TopMetal1", 1367.000, 892.500],
  ["TopMetal1", 1367.000, 1042.500],
  ["TopMetal1", 1367.000, 1192.500],
  ["TopMetal1", 1367.000, 1342.500],
  ["TopMetal1", 1367.000, 1492.500],
  ["TopMetal1", 1367.000, 1642.500],
  ["TopMetal1", 1532.840, 142.500],
  ["TopMetal1", 1532.840, 292.500],
  ["TopMetal1", 1532.840, 442.500],
  ["TopMetal1", 1532.840, 592.500],
  ["TopMetal1", 1532.840, 742.500],
  ["TopMetal1", 1532.840, 892.500],
  ["TopMetal1", 1532.840, 1042.500],
  ["TopMetal1", 1532.840, 1192.500],
  ["TopMetal1", 1532.840, 1342.500],
  ["TopMetal1", 1532.840, 1492.500],
  ["TopMetal1", 1532.840, 1642.500],
  ["TopMetal1", 1698.680, 142.500],
  ["TopMetal1", 1698.680, 292.500],
  ["TopMetal1", 1698.680, 442.500],
  ["TopMetal1", 1698.680, 592.500],
  ["TopMetal1", 1698.680, 742.500],
  ["TopMetal1", 1698.680, 892.500],
  ["TopMetal1", 1698.680, 1042.500],
  ["TopMetal1", 1698.680, 1192.500],
  ["TopMetal1", 1698.680, 1342.500],
  ["TopMetal1", 1698.680, 1492.500],
  ["TopMetal1", 1698.680, 1642.500],
  ["TopMetal1", 1864.520, 142.500],
  ["TopMetal1", 1864.520, 292.500],
  ["TopMetal1", 1864.520, 442.500],
  ["TopMetal1", 1864.520, 592.500],
  ["TopMetal1", 1864.520, 742.500],
  ["TopMetal1", 1864.520, 892.500],
  ["TopMetal1", 1864.520, 1042.500],
  ["TopMetal1", 1864.520, 1192.500],
  ["TopMetal1", 1864.520, 1342.500],
  ["TopMetal1", 1864.520, 1492.500],
  ["TopMetal1", 1864.520, 1642.500],
  ["TopMetal1", 2017.160, 142.500],
  ["TopMetal1", 2017.160, 1492.500],
  ["TopMetal1", 2017.160, 1642.500],
  ["TopMetal1", 2030.360, 142.500],
  ["TopMetal1", 2030.360, 292.500],
  ["TopMetal1", 2030.360, 442.500],
  ["TopMetal1", 2030.360, 592.500],
  ["TopMetal1", 2030.360, 742.500],
  ["TopMetal1", 2030.360, 892.500],
  ["TopMetal1", 2030.360, 1042.500],
  ["TopMetal1", 2030.360, 1192.500],
  ["TopMetal1", 2030.360, 1342.500],
  ["TopMetal1", 2030.360, 1492.500],
  ["TopMetal1", 2030.360, 1642.500],
  ["TopMetal1", 2196.200, 142.500],
  ["TopMetal1", 2196.200, 292.500],
  ["TopMetal1", 2196.200, 442.500],
  ["TopMetal1", 2196.200, 592.500],
  ["TopMetal1", 2196.200, 742.500],
  ["TopMetal1", 2196.200, 892.500],
  ["TopMetal1", 2196.200, 1042.500],
  ["TopMetal1", 2196.200, 1192.500],
  ["TopMetal1", 2196.200, 1342.500],
  ["TopMetal1", 2196.200, 1492.500],
  ["TopMetal1", 2196.200, 1642.500],
  ["TopMetal1", 2362.040, 142.500],
  ["TopMetal1", 2362.040, 292.500],
  ["TopMetal1", 2362.040, 442.500],
  ["TopMetal1", 2362.040, 592.500],
  ["TopMetal1", 2362.040, 742.500],
  ["TopMetal1", 2362.040, 892.500],
  ["TopMetal1", 2362.040, 1042.500],
  ["TopMetal1", 2362.040, 1192.500],
  ["TopMetal1", 2362.040, 1342.500],
  ["TopMetal1", 2362.040, 1492.500],
  ["TopMetal1", 2362.040, 1642.500],
  ["TopMetal1", 2527.880, 142.500],
  ["TopMetal1", 2527.880, 292.500],
  ["TopMetal1", 2527.880, 442.500],
  ["TopMetal1", 2527.880, 592.500],
  ["TopMetal1", 2527.880, 742.500],
  ["TopMetal1", 2527.880, 892.500],
  ["TopMetal1", 2527.880, 1042.500],
  ["TopMetal1", 2527.880, 1192.500],
  ["TopMetal1", 2527.880, 1342.500],
  ["TopMetal1", 2527.880, 1492.500],
  ["TopMetal1", 2527.880, 1642.500],
  ["TopMetal1", 2693.720, 142.500],
  ["TopMetal1", 2693.720, 292.500],
  ["TopMetal1", 2693.720, 442.500],
  ["TopMetal1", 2693.720, 592.500],
  ["TopMetal1", 2693.720, 742.500],
  ["TopMetal1", 2693.720, 892.500],
  ["TopMetal1", 2693.720, 1042.500],
  ["TopMetal1", 2693.720, 1192.500],
  ["TopMetal1", 2693.720, 1342.500],
  ["TopMetal1", 2693.720, 1492.500],
  ["TopMetal1", 2693.720, 1642.500],
  ["TopMetal1", 2859.560, 142.500],
  ["TopMetal1", 2859.560, 292.500],
  ["TopMetal1", 2859.560, 442.500],
  ["TopMetal1", 2859.560, 592.500],
  ["TopMetal1", 2859.560, 742.500],
  ["TopMetal1", 2859.560, 892.500],
  ["TopMetal1", 2859.560, 1042.500],
  ["TopMetal1", 2859.560, 1192.500],
  ["TopMetal1", 2859.560, 1342.500],
  ["TopMetal1", 2859.560, 1492.500],
  ["TopMetal1", 2859.560, 1642.500],
  ["TopMetal1", 3025.400, 142.500],
  ["TopMetal1", 3025.400, 292.500],
  ["TopMetal1", 3025.400, 442.500],
  ["TopMetal1", 3025.400, 592.500],
  ["TopMetal1", 3025.400, 742.500],
  ["TopMetal1", 3025.400, 892.500],
  ["TopMetal1", 3025.400, 1042.500],
  ["TopMetal1", 3025.400, 1192.500],
  ["TopMetal1", 3025.400, 1342.500],
  ["TopMetal1", 3025.400, 1492.500],
  ["TopMetal1", 3025.400, 1642.500],
  ["TopMetal1", 3191.240, 142.500],
  ["TopMetal1", 3191.240, 292.500],
  ["TopMetal1", 3191.240, 442.500],
  ["TopMetal1", 3191.240, 592.500],
  ["TopMetal1", 3191.240, 742.500],
  ["TopMetal1", 3191.240, 892.500],
  ["TopMetal1", 3191.240, 1042.500],
  ["TopMetal1", 3191.240, 1192.500],
  ["TopMetal1", 3191.240, 1342.500],
  ["TopMetal1", 3191.240, 1492.500],
  ["TopMetal1", 3191.240, 1642.500],
  ["TopMetal1", 3357.080, 142.500],
  ["TopMetal1", 3357.080, 292.500],
  ["TopMetal1", 3357.080, 442.500],
  ["TopMetal1", 3357.080, 592.500],
  ["TopMetal1", 3357.080, 742.500],
  ["TopMetal1", 3357.080, 892.500],
  ["TopMetal1", 3357.080, 1042.500],
  ["TopMetal1", 3357.080, 1192.500],
  ["TopMetal1", 3357.080, 1342.500],
  ["TopMetal1", 3357.080, 1492.500],
  ["TopMetal1", 3357.080, 1642.500],
  ["TopMetal1", 3522.920, 142.500],
  ["TopMetal1", 3522.920, 292.500],
  ["TopMetal1", 3522.920, 442.500],
  ["TopMetal1", 3522.920, 592.500],
  ["TopMetal1", 3522.920, 742.500],
  ["TopMetal1", 3522.920, 892.500],
  ["TopMetal1", 3522.920, 1042.500],
  ["TopMetal1", 3522.920, 1192.500],
  ["TopMetal1", 3522.920, 1342.500],
  ["TopMetal1", 3522.920, 1492.500],
  ["TopMetal1", 3522.920, 1642.500],
  ["TopMetal1", 3688.760, 142.500],
  ["TopMetal1", 3688.760, 292.500],
  ["TopMetal1", 3688.760, 442.500],
  ["TopMetal1", 3688.760, 592.500],
  ["TopMetal1", 3688.760, 742.500],
  ["TopMetal1", 3688.760, 892.500],
  ["TopMetal1", 3688.760, 1042.500],
  ["TopMetal1", 3688.760, 1192.500],
  ["TopMetal1", 3688.760, 1342.500],
  ["TopMetal1", 3688.760, 1492.500],
  ["TopMetal1", 3688.760, 1642.500],
  ["TopMetal1", 3854.600, 142.500],
  ["TopMetal1", 3854.600, 292.500],
  ["TopMetal1", 3854.600, 442.500],
  ["TopMetal1", 3854.600, 592.500],
  ["TopMetal1", 3854.600, 742.500],
  ["TopMetal1", 3854.600, 892.500],
  ["TopMetal1", 3854.600, 1042.500],
  ["TopMetal1", 3854.600, 1192.500],
  ["TopMetal1", 3854.600, 1342.500],
  ["TopMetal1", 3854.600, 1492.500],
  ["TopMetal1", 3854.600, 1642.500],
  ["TopMetal1", 4020.440, 142.500],
  ["TopMetal1", 4020.440, 292.500],
  ["TopMetal1", 4020.440, 442.500],
  ["TopMetal1", 4020.440, 592.500],
  ["TopMetal1", 4020.440, 742.500],
  ["TopMetal1", 4020.440, 892.500],
  ["TopMetal1", 4020.440, 1042.500],
  ["TopMetal1", 4020.440, 1192.500],
  ["TopMetal1", 4020.440, 1342.500],
  ["TopMetal1", 4020.440, 1492.500],
  ["TopMetal1", 4020.440, 1642.500],
  ["TopMetal1", 4186.280, 142.500],
  ["TopMetal1", 4186.280, 292.500],
  ["TopMetal1", 4186.280, 442.500],
  ["TopMetal1", 4186.280, 592.500],
  ["TopMetal1", 4186.280, 742.500],
  ["TopMetal1", 4186.280, 892.500],
  ["TopMetal1", 4186.280, 1042.500],
  ["TopMetal1", 4186.280, 1192.500],
  ["TopMetal1", 4186.280, 1342.500],
  ["TopMetal1", 4186.280, 1492.500],
  ["TopMetal1", 4186.280, 1642.500],
  ["TopMetal1", 4352.120, 142.500],
  ["TopMetal1", 4352.120, 292.500],
  ["TopMetal1", 4352.120, 442.500],
  ["TopMetal1", 4352.120, 592.500],
  ["TopMetal1", 4352.120, 742.500],
  ["TopMetal1", 4352.120, 892.500],
  ["TopMetal1", 4352.120, 1042.500],
  ["TopMetal1", 4352.120, 1192.500],
  ["TopMetal1", 4352.120, 1342.500],
  ["TopMetal1", 4352.120, 1492.500],
  ["TopMetal1", 4352.120, 1642.500],
  ["TopMetal1", 4517.960, 142.500],
  ["TopMetal1", 4517.960, 292.500],
  ["TopMetal1", 4517.960, 442.500],
  ["TopMetal1", 4517.960, 592.500],
  ["TopMetal1", 4517.960, 742.500],
  ["TopMetal1", 4517.960, 892.500],
  ["TopMetal1", 4517.960, 1042.500],
  ["TopMetal1", 4517.960, 1192.500],
  ["TopMetal1", 4517.960, 1342.500],
  ["TopMetal1", 4517.960, 1492.500],
  ["TopMetal1", 4517.960, 1642.500],
  ["TopMetal1", 4625.480, 142.500],
  ["TopMetal1", 4625.480, 1492.500],
  ["TopMetal1", 4625.480, 1642.500],
  ["TopMetal1", 4683.800, 142.500],
  ["TopMetal1", 4683.800, 292.500],
  ["TopMetal1", 4683.800, 442.500],
  ["TopMetal1", 4683.800, 592.500],
  ["TopMetal1", 4683.800, 742.500],
  ["TopMetal1", 4683.800, 892.500],
  ["TopMetal1", 4683.800, 1042.500],
  ["TopMetal1", 4683.800, 1192.500],
  ["TopMetal1", 4683.800, 1342.500],
  ["TopMetal1", 4683.800, 1492.500],
  ["TopMetal1", 4683.800, 1642.500],
  ["TopMetal1", 4849.640, 142.500],
  ["TopMetal1", 4849.640, 292.500],
  ["TopMetal1", 4849.640, 442.500],
  ["TopMetal1", 4849.640, 592.500],
  ["TopMetal1", 4849.640, 742.500],
  ["TopMetal1", 4849.640, 892.500],
  ["TopMetal1", 4849.640, 1042.500],
  ["TopMetal1", 4849.640, 1192.500],
  ["TopMetal1", 4849.640, 1342.500],
  ["TopMetal1", 4849.640, 1492.500],
  ["TopMetal1", 4849.640, 1642.500],
  ["TopMetal1", 5015.480, 142.500],
  ["TopMetal1", 5015.480, 292.500],
  ["TopMetal1", 5015.480, 442.500],
  ["TopMetal1", 5015.480, 592.500],
  ["TopMetal1", 5015.480, 742.500],
  ["TopMetal1", 5015.480, 892.500],
  ["TopMetal1", 5015.480, 1042.500],
  ["TopMetal1", 5015.480, 1192.500],
  ["TopMetal1", 5015.480, 1342.500],
  ["TopMetal1", 5015.480, 1492.500],
  ["TopMetal1", 5015.480, 1642.500],
  ["TopMetal1", 5181.320, 142.500],
  ["TopMetal1", 5181.320, 292.500],
  ["TopMetal1", 5181.320, 442.500],
  ["TopMetal1", 5181.320, 592.500],
  ["TopMetal1", 5181.320, 742.500],
  ["TopMetal1", 5181.320, 892.500],
  ["TopMetal1", 5181.320, 1042.500],
  ["TopMetal1", 5181.320, 1192.500],
  ["TopMetal1", 5181.320, 1342.500],
  ["TopMetal1", 5181.320, 1492.500],
  ["TopMetal1", 5181.320, 1642.500],
  ["TopMetal1", 5347.160, 142.500],
  ["TopMetal1", 5347.160, 292.500],
  ["TopMetal1", 5347.160, 442.500],
  ["TopMetal1", 5347.160, 592.500],
  ["TopMetal1", 5347.160, 742.500],
  ["TopMetal1", 5347.160, 892.500],
  ["TopMetal1", 5347.160, 1042.500],
  ["TopMetal1", 5347.160, 1192.500],
  ["TopMetal1", 5347.160, 1342.500],
  ["TopMetal1", 5347.160, 1492.500],
  ["TopMetal1", 5347.160, 1642.500],
  ["TopMetal1", 5513.000, 142.500],
  ["TopMetal1", 5513.000, 292.500],
  ["TopMetal1", 5513.000, 442.500],
  ["TopMetal1", 5513.000, 592.500],
  ["TopMetal1", 5513.000, 742.500],
  ["TopMetal1", 5513.000, 892.500],
  ["TopMetal1", 5513.000, 1042.500],
  ["TopMetal1", 5513.000, 1192.500],
  ["TopMetal1", 5513.000, 1342.500],
  ["TopMetal1", 5513.000, 1492.500],
  ["TopMetal1", 5513.000, 1642.500],
  ["TopMetal1", 5678.840, 142.500],
  ["TopMetal1", 5678.840, 292.500],
  ["TopMetal1", 5678.840, 442.500],
  ["TopMetal1", 5678.840, 592.500],
  ["TopMetal1", 5678.840, 742.500],
  ["TopMetal1", 5678.840, 892.500],
  ["TopMetal1", 5678.840, 1042.500],
  ["TopMetal1", 5678.840, 1192.500],
  ["TopMetal1", 5678.840, 1342.500],
  ["TopMetal1", 5678.840, 1492.500],
  ["TopMetal1", 5678.840, 1642.500],
  ["TopMetal1", 5844.680, 142.500],
  ["TopMetal1", 5844.680, 292.500],
  ["TopMetal1", 5844.680, 442.500],
  ["TopMetal1", 5844.680, 592.500],
  ["TopMetal1", 5844.680, 742.500],
  ["TopMetal1", 5844.680, 892.500],
  ["TopMetal1", 5844.680, 1042.500],
  ["TopMetal1", 5844.680, 1192.500],
  ["TopMetal1", 5844.680, 1342.500],
  ["TopMetal1", 5844.680, 1492.500],
  ["TopMetal1", 5844.680, 1642.500],
  ["TopMetal1", 6010.520, 142.500],
  ["TopMetal1", 6010.520, 292.500],
  ["TopMetal1", 6010.520, 442.500],
  ["TopMetal1", 6010.520, 592.500],
  ["TopMetal1", 6010.520, 742.500],
  ["TopMetal1", 6010.520, 892.500],
  ["TopMetal1", 6010.520, 1042.500],
  ["TopMetal1", 6010.520, 1192.500],
  ["TopMetal1", 6010.520, 1342.500],
  ["TopMetal1", 6010.520, 1492.500],
  ["TopMetal1", 6010.520, 1642.500],
  ["TopMetal1", 6176.360, 142.500],
  ["TopMetal1", 6176.360, 292.500],
  ["TopMetal1", 6176.360, 442.500],
  ["TopMetal1", 6176.360, 592.500],
  ["TopMetal1", 6176.360, 742.500],
  ["TopMetal1", 6176.360, 892.500],
  ["TopMetal1", 6176.360, 1042.500],
  ["TopMetal1", 6176.360, 1192.500],
  ["TopMetal1", 6176.360, 1342.500],
  ["TopMetal1", 6176.360, 1492.500],
  ["TopMetal1", 6176.360, 1642.500],
  ["TopMetal1", 6342.200, 142.500],
  ["TopMetal1", 6342.200, 292.500],
  ["TopMetal1", 6342.200, 442.500],
  ["TopMetal1", 6342.200, 592.500],
  ["TopMetal1", 6342.200, 742.500],
  ["TopMetal1", 6342.200, 892.500],
  ["TopMetal1", 6342.200, 1042.500],
  ["TopMetal1", 6342.200, 1192.500],
  ["TopMetal1", 6342.200, 1342.500],
  ["TopMetal1", 6342.200, 1492.500],
  ["TopMetal1", 6342.200, 1642.500],
  ["TopMetal1", 6508.040, 142.500],
  ["TopMetal1", 6508.040, 292.500],
  ["TopMetal1", 6508.040, 442.500],
  ["TopMetal1", 6508.040, 592.500],
  ["TopMetal1", 6508.040, 742.500],
  ["TopMetal1", 6508.040, 892.500],
  ["TopMetal1", 6508.040, 1042.500],
  ["TopMetal1", 6508.040, 1192.500],
  ["TopMetal1", 6508.040, 1342.500],
  ["TopMetal1", 6508.040, 1492.500],
  ["TopMetal1", 6508.040, 1642.500],
]
