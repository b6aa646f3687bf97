# osm_top layout settings

# Core in sites and rows
set core_sites 7720
set core_rows 653

# Logic band depth under macro row 1, in um
set logic_band 700.0

# West end of each pin group, in um
set pin_starts {test 20.0 ahb 260.0 client 1150.0 lanes 2900.0 line 3420.0}

# Global placement target density
set place_density 0.55

# Global routing capacity cut on each layer
set route_adjustments {met1 0.2 met2 0.2 met3 0.0 met4 0.1}
