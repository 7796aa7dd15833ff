# Parasitics of a routed stage, one SPEF a corner, in a session of its own:
# extract_parasitics rewrites the wires of the database that it runs on (the
# router's short jogs at off-grid pins become single diagonal segments), which
# the detailed router then refuses (DRT-1010). A stage that routes again reads
# these files instead of extracting itself.
source flow/setup.tcl
load_stage $::env(EXTRACT_STAGE) $::env(FLOW_MODE)
extract_corners $::env(EXTRACT_PREFIX)
