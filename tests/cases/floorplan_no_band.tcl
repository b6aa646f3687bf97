# osm_top layout settings without the logic band

# Core in sites and rows
set core_sites 7720
set core_rows 653

# West end of each pin group, in um
set pin_starts {test 20.0 ahb 260.0 client 1150.0 lanes 2900.0 line 3420.0}
