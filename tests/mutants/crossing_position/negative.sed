# rtl/lane/rfc_crossing.sv
s/xr_pos <= position;/xr_pos <= {!position[1], position[0]};/
