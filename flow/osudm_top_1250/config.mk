include $(PROJECT_ROOT)/flow/osudm_top/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/grade_1250/osudm_top/func.sdc

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 800
