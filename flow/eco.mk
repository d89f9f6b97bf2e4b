# ----------------------------------------------------------------------------
# eco.mk                   Settings of the ECO stage on the routed database
# ----------------------------------------------------------------------------

# Kept apart from flow/config.mk, which every layout stage reads, so that a
# change here runs only the ECO and the finish again. The ECO is
# flow/eco.tcl with the repair of the make include of the tools.

# Margins of the repair on the extracted wires, in ns, and its most rounds
# of repair, routing and extraction. The ECO's extraction reads up to
# about 0.15 ns more slack than sign-off's on long repeated wires, but with
# a setup margin of 0.15 or 0.25 ns every round of the repair was taken
# back on the route of run 026 (run 027 record), so none is set.
TSU_ECO_HOLD_MARGIN  = 0.02
TSU_ECO_SETUP_MARGIN = 0.0
TSU_ECO_ROUNDS       = 3

# 1 lifts mode func's case analysis on scan_en in the ECO, so that the
# scan-enable tree's slew is repaired (flow/eco.tcl); 0 keeps it. On the
# route of run 026 every round with it set was taken back (run 027 record).
TSU_ECO_SCAN_EN_FREE = 0
