# The register file keeps its own module, so that its cells can be given a placement region.
# slang names each module after its instance, hence the pattern.
setattr -mod -set keep_hierarchy 1 vse_accum_rf*
