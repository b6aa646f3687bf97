# osm_top_64 layout settings

# Core in sites and rows
set core_sites 8100
set core_rows 685

# Logic band depth under macro row 1, in um
set logic_band 800.0

# West end of each pin group, in um
set pin_starts {test 20.0 ahb 260.0 client 1210.0 lanes 3075.0 line 3595.0}
