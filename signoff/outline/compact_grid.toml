# ----------------------------------------------------------------------
# compact_grid.toml : outline bound and supply feed points, compact outline
# ----------------------------------------------------------------------

# ======================================================================
# Outline bound
# ======================================================================

# The compact outline is derived from the netlist at 62% starting
# utilization and 1.2:1, and must stay within this area.
[[goal]]
figure = "die_area_um2"
max    = 38800

# ======================================================================
# Power and static drop
# ======================================================================

# The workload run's steady window, from the figures that the testbench
# prints. The slow corner and the macro powers stand in the limits.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# Feed points written by scripts/bump_sites.py from the final DEF:
# 50 um bumps on each net, 16 um pads as 5 points along the M9 strap under each.
# A pad may reach 8 um past the die edge.
sources.VDD = [
  # pad at (61.713, 17.580)
  ["M9",   61.713,   11.180],
  ["M9",   61.713,   14.380],
  ["M9",   61.713,   17.580],
  ["M9",   61.713,   20.780],
  ["M9",   61.713,   23.980],
  # pad at (111.713, 17.580)
  ["M9",  111.713,   11.180],
  ["M9",  111.713,   14.380],
  ["M9",  111.713,   17.580],
  ["M9",  111.713,   20.780],
  ["M9",  111.713,   23.980],
  # pad at (161.713, 17.580)
  ["M9",  161.713,   11.180],
  ["M9",  161.713,   14.380],
  ["M9",  161.713,   17.580],
  ["M9",  161.713,   20.780],
  ["M9",  161.713,   23.980],
  # pad at (211.713, 17.580)
  ["M9",  211.713,   11.180],
  ["M9",  211.713,   14.380],
  ["M9",  211.713,   17.580],
  ["M9",  211.713,   20.780],
  ["M9",  211.713,   23.980],
  # pad at (11.713, 67.580)
  ["M9",   11.713,   61.180],
  ["M9",   11.713,   64.380],
  ["M9",   11.713,   67.580],
  ["M9",   11.713,   70.780],
  ["M9",   11.713,   73.980],
  # pad at (61.713, 67.580)
  ["M9",   61.713,   61.180],
  ["M9",   61.713,   64.380],
  ["M9",   61.713,   67.580],
  ["M9",   61.713,   70.780],
  ["M9",   61.713,   73.980],
  # pad at (111.713, 67.580)
  ["M9",  111.713,   61.180],
  ["M9",  111.713,   64.380],
  ["M9",  111.713,   67.580],
  ["M9",  111.713,   70.780],
  ["M9",  111.713,   73.980],
  # pad at (161.713, 67.580)
  ["M9",  161.713,   61.180],
  ["M9",  161.713,   64.380],
  ["M9",  161.713,   67.580],
  ["M9",  161.713,   70.780],
  ["M9",  161.713,   73.980],
  # pad at (211.713, 67.580)
  ["M9",  211.713,   61.180],
  ["M9",  211.713,   64.380],
  ["M9",  211.713,   67.580],
  ["M9",  211.713,   70.780],
  ["M9",  211.713,   73.980],
  # pad at (11.713, 117.580)
  ["M9",   11.713,  111.180],
  ["M9",   11.713,  114.380],
  ["M9",   11.713,  117.580],
  ["M9",   11.713,  120.780],
  ["M9",   11.713,  123.980],
  # pad at (61.713, 117.580)
  ["M9",   61.713,  111.180],
  ["M9",   61.713,  114.380],
  ["M9",   61.713,  117.580],
  ["M9",   61.713,  120.780],
  ["M9",   61.713,  123.980],
  # pad at (111.713, 117.580)
  ["M9",  111.713,  111.180],
  ["M9",  111.713,  114.380],
  ["M9",  111.713,  117.580],
  ["M9",  111.713,  120.780],
  ["M9",  111.713,  123.980],
  # pad at (161.713, 117.580)
  ["M9",  161.713,  111.180],
  ["M9",  161.713,  114.380],
  ["M9",  161.713,  117.580],
  ["M9",  161.713,  120.780],
  ["M9",  161.713,  123.980],
  # pad at (211.713, 117.580)
  ["M9",  211.713,  111.180],
  ["M9",  211.713,  114.380],
  ["M9",  211.713,  117.580],
  ["M9",  211.713,  120.780],
  ["M9",  211.713,  123.980],
  # pad at (11.713, 167.580)
  ["M9",   11.713,  161.180],
  ["M9",   11.713,  164.380],
  ["M9",   11.713,  167.580],
  ["M9",   11.713,  170.780],
  ["M9",   11.713,  173.980],
  # pad at (61.713, 167.580)
  ["M9",   61.713,  161.180],
  ["M9",   61.713,  164.380],
  ["M9",   61.713,  167.580],
  ["M9",   61.713,  170.780],
  ["M9",   61.713,  173.980],
  # pad at (111.713, 167.580)
  ["M9",  111.713,  161.180],
  ["M9",  111.713,  164.380],
  ["M9",  111.713,  167.580],
  ["M9",  111.713,  170.780],
  ["M9",  111.713,  173.980],
  # pad at (161.713, 167.580)
  ["M9",  161.713,  161.180],
  ["M9",  161.713,  164.380],
  ["M9",  161.713,  167.580],
  ["M9",  161.713,  170.780],
  ["M9",  161.713,  173.980],
  # pad at (211.713, 167.580)
  ["M9",  211.713,  161.180],
  ["M9",  211.713,  164.380],
  ["M9",  211.713,  167.580],
  ["M9",  211.713,  170.780],
  ["M9",  211.713,  173.980],
]
sources.VSS = [
  # pad at (21.088, 34.390)
  ["M9",   21.088,   27.990],
  ["M9",   21.088,   31.190],
  ["M9",   21.088,   34.390],
  ["M9",   21.088,   37.590],
  ["M9",   21.088,   40.790],
  # pad at (58.588, 42.580)
  ["M9",   58.588,   36.180],
  ["M9",   58.588,   39.380],
  ["M9",   58.588,   42.580],
  ["M9",   58.588,   45.780],
  ["M9",   58.588,   48.980],
  # pad at (108.588, 42.580)
  ["M9",  108.588,   36.180],
  ["M9",  108.588,   39.380],
  ["M9",  108.588,   42.580],
  ["M9",  108.588,   45.780],
  ["M9",  108.588,   48.980],
  # pad at (158.588, 42.580)
  ["M9",  158.588,   36.180],
  ["M9",  158.588,   39.380],
  ["M9",  158.588,   42.580],
  ["M9",  158.588,   45.780],
  ["M9",  158.588,   48.980],
  # pad at (208.588, 42.580)
  ["M9",  208.588,   36.180],
  ["M9",  208.588,   39.380],
  ["M9",  208.588,   42.580],
  ["M9",  208.588,   45.780],
  ["M9",  208.588,   48.980],
  # pad at (8.588, 92.580)
  ["M9",    8.588,   86.180],
  ["M9",    8.588,   89.380],
  ["M9",    8.588,   92.580],
  ["M9",    8.588,   95.780],
  ["M9",    8.588,   98.980],
  # pad at (58.588, 92.580)
  ["M9",   58.588,   86.180],
  ["M9",   58.588,   89.380],
  ["M9",   58.588,   92.580],
  ["M9",   58.588,   95.780],
  ["M9",   58.588,   98.980],
  # pad at (108.588, 92.580)
  ["M9",  108.588,   86.180],
  ["M9",  108.588,   89.380],
  ["M9",  108.588,   92.580],
  ["M9",  108.588,   95.780],
  ["M9",  108.588,   98.980],
  # pad at (158.588, 92.580)
  ["M9",  158.588,   86.180],
  ["M9",  158.588,   89.380],
  ["M9",  158.588,   92.580],
  ["M9",  158.588,   95.780],
  ["M9",  158.588,   98.980],
  # pad at (208.588, 92.580)
  ["M9",  208.588,   86.180],
  ["M9",  208.588,   89.380],
  ["M9",  208.588,   92.580],
  ["M9",  208.588,   95.780],
  ["M9",  208.588,   98.980],
  # pad at (8.588, 142.580)
  ["M9",    8.588,  136.180],
  ["M9",    8.588,  139.380],
  ["M9",    8.588,  142.580],
  ["M9",    8.588,  145.780],
  ["M9",    8.588,  148.980],
  # pad at (58.588, 142.580)
  ["M9",   58.588,  136.180],
  ["M9",   58.588,  139.380],
  ["M9",   58.588,  142.580],
  ["M9",   58.588,  145.780],
  ["M9",   58.588,  148.980],
  # pad at (108.588, 142.580)
  ["M9",  108.588,  136.180],
  ["M9",  108.588,  139.380],
  ["M9",  108.588,  142.580],
  ["M9",  108.588,  145.780],
  ["M9",  108.588,  148.980],
  # pad at (158.588, 142.580)
  ["M9",  158.588,  136.180],
  ["M9",  158.588,  139.380],
  ["M9",  158.588,  142.580],
  ["M9",  158.588,  145.780],
  ["M9",  158.588,  148.980],
  # pad at (208.588, 142.580)
  ["M9",  208.588,  136.180],
  ["M9",  208.588,  139.380],
  ["M9",  208.588,  142.580],
  ["M9",  208.588,  145.780],
  ["M9",  208.588,  148.980],
]
sources.VDD_PLL = [
  # pad at (9.088, 13.604)
  ["M9",    9.088,    7.204],
  ["M9",    9.088,   10.404],
  ["M9",    9.088,   13.604],
  ["M9",    9.088,   16.804],
  ["M9",    9.088,   20.004],
  # pad at (33.088, 13.604)
  ["M9",   33.088,    7.204],
  ["M9",   33.088,   10.404],
  ["M9",   33.088,   13.604],
  ["M9",   33.088,   16.804],
  ["M9",   33.088,   20.004],
]
