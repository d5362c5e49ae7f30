# Engine black box cleanup

# The front end gives each black-boxed shard the index of the shard's own sub-table loop as a parameter, which the
# netlist readers reject. The shard takes no parameter, so it is removed.
yosys setparam -unset s t:flow_shard
