source $::env(ETR_ROOT)/constraints/etr_func.sdc

# the layout leaves scan_en free, so that the chain paths get hold repair on the functional clock trees
unset_case_analysis [get_ports scan_en]
