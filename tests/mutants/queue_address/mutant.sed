# rtl/lane/rfc_sram_queue.sv
s/\.addr_in(address_q),/.addr_in(address_q ^ 6'b000010),/
