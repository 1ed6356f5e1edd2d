source constraints/osudm_top/grade.tcl
source constraints/osudm_top/func_mode.sdc
