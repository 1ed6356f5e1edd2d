source constraints/osudm_part/grade.tcl
source constraints/osudm_part/shift_mode.sdc
