# rtl/lane/rfc_leaf_state.sv
s/^\( *\)updated\.epoch = epoch;/&\n\1updated.epoch[7] = 1'b1;/
