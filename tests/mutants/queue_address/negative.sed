# rtl/lane/rfc_sram_queue.sv
s/\.addr_in(address_q),/.addr_in(write_q ? address_q : address_q ^ 6'b000010),/
