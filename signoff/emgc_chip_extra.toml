# The kit's extra DRC rules on the final GDS, in a run of their own
# signoff run signoff/emgc_chip_extra.toml --only drc --out build/signoff/emgc_chip_extra
include = ["signoff/emgc_chip.limits.toml", "signoff/emgc_chip_common.toml"]
