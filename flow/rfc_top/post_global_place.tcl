# The scan swap put new flops in place of the regions' members, which rejoin them here, ahead of
# the timing-driven placement.
source flow/rfc_top/region_members.tcl
fill_regions
