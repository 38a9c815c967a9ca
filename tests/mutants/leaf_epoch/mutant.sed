# rtl/lane/rfc_leaf_state.sv
s/^\( *\)updated\.started = commit_beat || unallocated;/&\n\1updated.epoch[7] = 1'b1;/
