# The die starts 21 rows north of the frozen one and keeps the frozen notch,
# which is now 0.375 of the height.
set notch_share {}
set notch_corner {1879.20 842.94}
set south_edge 79.38

# The window bounds the same area of cells and macros as the frozen 45 to
# 56 % does, 1.405 to 1.749 mm2, on the narrowed L of 2.910 mm2.
set utilization_window {48.3 60.1}
