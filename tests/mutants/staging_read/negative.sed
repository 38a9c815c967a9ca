# rtl/lane/rfc_staging.sv
s/store \&\& bank == BANK \&\& fill == SLOT;/store \&\& bank == BANK \&\& (m == 4 ? 1'b1 : fill == SLOT);/
