# FAILING PATHS BY CAUSE
report_failing_paths -format tsv -file $::level_dir/reports/3_place_failing.tsv
