source constraints/derived_1125/osudm_part/grade.tcl
source constraints/osudm_part/func_mode.sdc
