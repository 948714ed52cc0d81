# emgc_chip sign-off configuration
include = ["signoff/emgc_chip.limits.toml", "signoff/emgc_chip_common.toml"]

# The kit's extra DRC rules are six decks (272 rules). Two of them run in one thread each: on this
# 11.70 mm2 die the latch-up deck took 1.7 h and the maximal front-end and pad deck 2.6 h to 4 h.
# Sign-off leaves the extra rules out of a release of over 10,000 cells, and this setting leaves
# them out of every run in the same way; each run prints that it does. They run on the final GDS
# in a run of their own, from signoff/emgc_chip_extra.toml.
[decks]
extra_rules = false
