source constraints/osudm_top/grade.tcl
source constraints/osudm_top/shift_mode.sdc
