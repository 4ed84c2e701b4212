# ------------------------------------------------------------------------------
# config.mk  Flow settings for the floorplan target tests
# ------------------------------------------------------------------------------
# A core of 1.08 x 1.08 um holds the two flops of the test layouts at 56%.
export CORE_AREA         = 0 0 1.080 1.080
export MAX_ROUTING_LAYER = M6
