# ----------------------------------------------------------------------
# release_grid.toml : supply feed points of the release outline
# ----------------------------------------------------------------------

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
sources.VDD = [
  # pad at (74.213, 30.080)
  ["M9",   74.213,   23.680],
  ["M9",   74.213,   26.880],
  ["M9",   74.213,   30.080],
  ["M9",   74.213,   33.280],
  ["M9",   74.213,   36.480],
  # pad at (124.213, 30.080)
  ["M9",  124.213,   23.680],
  ["M9",  124.213,   26.880],
  ["M9",  124.213,   30.080],
  ["M9",  124.213,   33.280],
  ["M9",  124.213,   36.480],
  # pad at (174.213, 30.080)
  ["M9",  174.213,   23.680],
  ["M9",  174.213,   26.880],
  ["M9",  174.213,   30.080],
  ["M9",  174.213,   33.280],
  ["M9",  174.213,   36.480],
  # pad at (224.213, 30.080)
  ["M9",  224.213,   23.680],
  ["M9",  224.213,   26.880],
  ["M9",  224.213,   30.080],
  ["M9",  224.213,   33.280],
  ["M9",  224.213,   36.480],
  # pad at (24.213, 80.080)
  ["M9",   24.213,   73.680],
  ["M9",   24.213,   76.880],
  ["M9",   24.213,   80.080],
  ["M9",   24.213,   83.280],
  ["M9",   24.213,   86.480],
  # pad at (74.213, 80.080)
  ["M9",   74.213,   73.680],
  ["M9",   74.213,   76.880],
  ["M9",   74.213,   80.080],
  ["M9",   74.213,   83.280],
  ["M9",   74.213,   86.480],
  # pad at (124.213, 80.080)
  ["M9",  124.213,   73.680],
  ["M9",  124.213,   76.880],
  ["M9",  124.213,   80.080],
  ["M9",  124.213,   83.280],
  ["M9",  124.213,   86.480],
  # pad at (174.213, 80.080)
  ["M9",  174.213,   73.680],
  ["M9",  174.213,   76.880],
  ["M9",  174.213,   80.080],
  ["M9",  174.213,   83.280],
  ["M9",  174.213,   86.480],
  # pad at (224.213, 80.080)
  ["M9",  224.213,   73.680],
  ["M9",  224.213,   76.880],
  ["M9",  224.213,   80.080],
  ["M9",  224.213,   83.280],
  ["M9",  224.213,   86.480],
  # pad at (24.213, 130.080)
  ["M9",   24.213,  123.680],
  ["M9",   24.213,  126.880],
  ["M9",   24.213,  130.080],
  ["M9",   24.213,  133.280],
  ["M9",   24.213,  136.480],
  # pad at (74.213, 130.080)
  ["M9",   74.213,  123.680],
  ["M9",   74.213,  126.880],
  ["M9",   74.213,  130.080],
  ["M9",   74.213,  133.280],
  ["M9",   74.213,  136.480],
  # pad at (124.213, 130.080)
  ["M9",  124.213,  123.680],
  ["M9",  124.213,  126.880],
  ["M9",  124.213,  130.080],
  ["M9",  124.213,  133.280],
  ["M9",  124.213,  136.480],
  # pad at (174.213, 130.080)
  ["M9",  174.213,  123.680],
  ["M9",  174.213,  126.880],
  ["M9",  174.213,  130.080],
  ["M9",  174.213,  133.280],
  ["M9",  174.213,  136.480],
  # pad at (224.213, 130.080)
  ["M9",  224.213,  123.680],
  ["M9",  224.213,  126.880],
  ["M9",  224.213,  130.080],
  ["M9",  224.213,  133.280],
  ["M9",  224.213,  136.480],
  # pad at (24.213, 180.080)
  ["M9",   24.213,  173.680],
  ["M9",   24.213,  176.880],
  ["M9",   24.213,  180.080],
  ["M9",   24.213,  183.280],
  ["M9",   24.213,  186.480],
  # pad at (74.213, 180.080)
  ["M9",   74.213,  173.680],
  ["M9",   74.213,  176.880],
  ["M9",   74.213,  180.080],
  ["M9",   74.213,  183.280],
  ["M9",   74.213,  186.480],
  # pad at (124.213, 180.080)
  ["M9",  124.213,  173.680],
  ["M9",  124.213,  176.880],
  ["M9",  124.213,  180.080],
  ["M9",  124.213,  183.280],
  ["M9",  124.213,  186.480],
  # pad at (174.213, 180.080)
  ["M9",  174.213,  173.680],
  ["M9",  174.213,  176.880],
  ["M9",  174.213,  180.080],
  ["M9",  174.213,  183.280],
  ["M9",  174.213,  186.480],
  # pad at (224.213, 180.080)
  ["M9",  224.213,  173.680],
  ["M9",  224.213,  176.880],
  ["M9",  224.213,  180.080],
  ["M9",  224.213,  183.280],
  ["M9",  224.213,  186.480],
]
sources.VSS = [
  # pad at (21.088, 34.390)
  ["M9",   21.088,   27.990],
  ["M9",   21.088,   31.190],
  ["M9",   21.088,   34.390],
  ["M9",   21.088,   37.590],
  ["M9",   21.088,   40.790],
  # pad at (8.588, 55.080)
  ["M9",    8.588,   48.680],
  ["M9",    8.588,   51.880],
  ["M9",    8.588,   55.080],
  ["M9",    8.588,   58.280],
  ["M9",    8.588,   61.480],
  # pad at (58.588, 55.080)
  ["M9",   58.588,   48.680],
  ["M9",   58.588,   51.880],
  ["M9",   58.588,   55.080],
  ["M9",   58.588,   58.280],
  ["M9",   58.588,   61.480],
  # pad at (108.588, 55.080)
  ["M9",  108.588,   48.680],
  ["M9",  108.588,   51.880],
  ["M9",  108.588,   55.080],
  ["M9",  108.588,   58.280],
  ["M9",  108.588,   61.480],
  # pad at (158.588, 55.080)
  ["M9",  158.588,   48.680],
  ["M9",  158.588,   51.880],
  ["M9",  158.588,   55.080],
  ["M9",  158.588,   58.280],
  ["M9",  158.588,   61.480],
  # pad at (208.588, 55.080)
  ["M9",  208.588,   48.680],
  ["M9",  208.588,   51.880],
  ["M9",  208.588,   55.080],
  ["M9",  208.588,   58.280],
  ["M9",  208.588,   61.480],
  # pad at (8.588, 105.080)
  ["M9",    8.588,   98.680],
  ["M9",    8.588,  101.880],
  ["M9",    8.588,  105.080],
  ["M9",    8.588,  108.280],
  ["M9",    8.588,  111.480],
  # pad at (58.588, 105.080)
  ["M9",   58.588,   98.680],
  ["M9",   58.588,  101.880],
  ["M9",   58.588,  105.080],
  ["M9",   58.588,  108.280],
  ["M9",   58.588,  111.480],
  # pad at (108.588, 105.080)
  ["M9",  108.588,   98.680],
  ["M9",  108.588,  101.880],
  ["M9",  108.588,  105.080],
  ["M9",  108.588,  108.280],
  ["M9",  108.588,  111.480],
  # pad at (158.588, 105.080)
  ["M9",  158.588,   98.680],
  ["M9",  158.588,  101.880],
  ["M9",  158.588,  105.080],
  ["M9",  158.588,  108.280],
  ["M9",  158.588,  111.480],
  # pad at (208.588, 105.080)
  ["M9",  208.588,   98.680],
  ["M9",  208.588,  101.880],
  ["M9",  208.588,  105.080],
  ["M9",  208.588,  108.280],
  ["M9",  208.588,  111.480],
  # pad at (8.588, 155.080)
  ["M9",    8.588,  148.680],
  ["M9",    8.588,  151.880],
  ["M9",    8.588,  155.080],
  ["M9",    8.588,  158.280],
  ["M9",    8.588,  161.480],
  # pad at (58.588, 155.080)
  ["M9",   58.588,  148.680],
  ["M9",   58.588,  151.880],
  ["M9",   58.588,  155.080],
  ["M9",   58.588,  158.280],
  ["M9",   58.588,  161.480],
  # pad at (108.588, 155.080)
  ["M9",  108.588,  148.680],
  ["M9",  108.588,  151.880],
  ["M9",  108.588,  155.080],
  ["M9",  108.588,  158.280],
  ["M9",  108.588,  161.480],
  # pad at (158.588, 155.080)
  ["M9",  158.588,  148.680],
  ["M9",  158.588,  151.880],
  ["M9",  158.588,  155.080],
  ["M9",  158.588,  158.280],
  ["M9",  158.588,  161.480],
  # pad at (208.588, 155.080)
  ["M9",  208.588,  148.680],
  ["M9",  208.588,  151.880],
  ["M9",  208.588,  155.080],
  ["M9",  208.588,  158.280],
  ["M9",  208.588,  161.480],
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
