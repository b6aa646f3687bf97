# osm_top build settings

CONFIG_BUILD := build
OSM_DEFINES :=
export OSM_BENCH_LISTED :=
