source constraints/grade_1250/osudm_part/grade.tcl
source constraints/osudm_part/func_mode.sdc
