include $(PROJECT_ROOT)/flow/osudm_part/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/grade_1250/osudm_part/func.sdc

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 800
