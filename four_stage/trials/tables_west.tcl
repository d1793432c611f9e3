# floorplan trial D2, at fefcdb8's settings: the tables at the west end of the north band, beside the capture channel,
# with the register port east of them
source four_stage/settings.tcl
set table_end west
