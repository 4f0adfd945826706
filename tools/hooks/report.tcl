# Late paths by register, with their share of logic, wire and skew, for the run records.
report_failing_paths -format tsv -slack_max 0 -max_count 500 \
    -file [file join $::flow_reports $::flow_output.failing.tsv]
