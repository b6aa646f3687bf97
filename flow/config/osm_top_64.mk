# osm_top_64 build settings

CONFIG_BUILD := build/osm_top_64
OSM_DEFINES := OSM_NUM_FLOWS=64

# Bench checks that fail in the runs that tb/pending lists, as RUN:CHECK
export OSM_BENCH_LISTED := workload:pacer_reference_vectors workload:pacer_vectors_design \
    pacer_spread:pacer_reference_vectors pacer_spread:bufmgr_case1_2_single_cell_queue \
    pacer_spread:late_start_first_announce pacer_spread:late_start_count_change \
    credits:credit_case2_new_credit_after_flush line_stall:underrun_at_period_slot
