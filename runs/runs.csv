run,level,stage,WNS,TNS,hold,overflow,DRC,area
01_synth_service_group,service_group,synthesis,-38,,,,,2696.0
02_floorplan_service_group,service_group,floorplan,,,,,,
03_place_service_group first,service_group,placement,-7.7,-10.7,,0.099,,3158.8
03_place_service_group second,service_group,placement,-10.9,-18.3,,0.099,,2958.3
03_place_service_group third,service_group,placement,14.0,0.0,,0.099,,2951.0
03_place_service_group fourth,service_group,placement,34.5,0.0,,0.099,,2951.4
05_synth_froghopper_tsr first,froghopper_tsr,synthesis,-172,,,,,1150.7
05_synth_froghopper_tsr second,froghopper_tsr,synthesis,18,,,,,1146.6
06_early_signoff_service_group,service_group,placement,,,,,,
