name,figure,value
zap_engine,cell_area_um2,907463
zap_engine,core_area_um2,3.89559e+06
zap_engine,die_area_um2,3.9263e+06
zap_engine,hold_slack_ns,-0.25552
zap_engine,period_ns,8.7
zap_engine,setup_slack_ns,-0.121106
