# osm_top_64 build settings

CONFIG_BUILD := build/osm_top_64
OSM_DEFINES := OSM_NUM_FLOWS=64
