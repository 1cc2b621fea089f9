# The register file keeps its own module, so that its cells can be given a placement region.
# slang names each module after its instance, hence the pattern.
setattr -mod -set keep_hierarchy 1 vse_accum_rf*

# The warp unit's small arrays are mapped to flip-flops here. Synthesis would otherwise share and widen
# them into rows of flops whose names give other bits than the RTL's, and the RTL check then pairs
# the wrong registers.
memory_collect vse_warp*
memory_map vse_warp*
