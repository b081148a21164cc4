# Layout hooks for laypnr

# List the failing register paths by cause: logic, wire or skew
proc hook_after_repair {} {
    report_failing_paths -format tsv -slack_max 0 -file $::build_dir/reports/failing_paths.tsv
}
