# where the time of each late register goes: logic, wire or skew
report_failing_paths -format tsv -max_count 200 -file $::stage_dir/placed.failing.tsv
