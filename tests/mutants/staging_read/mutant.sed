# rtl/lane/rfc_staging.sv
s/(read_line \&\& bank == BANK \&\& SLOT < fill)/(read_line \&\& bank == BANK \&\& (m == 4 ? 1'b1 : SLOT < fill))/
