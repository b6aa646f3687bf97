# osm_top_64 layout settings

# Core in sites and rows
set core_sites 8100
set core_rows 685

# Logic band depth under macro row 1, in um
set logic_band 800.0

# West end of each pin group, in um
set pin_starts {test 20.0 ahb 260.0 client 1210.0 lanes 3075.0 line 3595.0}

# Global placement target density
set place_density 0.55

# Global routing capacity cut on each layer. The denser band leaves single horizontal edges one
# track over the cut capacity in the ingress, beside its clock gates, at 0.2 on met1 and met2.
set route_adjustments {met1 0.15 met2 0.15 met3 0.0 met4 0.1}

# Clock plan. The band is 3,726 um wide with the core_clk pin near its middle, so each side's
# centroid lies about 900 um out. The spines start at most 700 um from the band's middle, the
# centre pairs stand 0.9 (west) and 0.6 (east) of the way there with root nets up to 950 um, and
# taps, branches, spine segments and the small gates' groups are sized down, which keeps every tree
# net under the 0.22 ns clock-path limit at ss in the denser band.
set clock_plan_settings {
    band_spine_reach 700.0
    root_reach 950.0
    centre_reach {west 0.9 east 0.6}
    band_tap_fanout 3
    band_branch_fanout 4
    spine_segment 600.0
    gate_group 24
}
