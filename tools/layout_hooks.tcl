# worst path causes
# the router's own report names, for each failing register or port, whether logic,
# wire or clock skew takes the time.
proc report_path_causes {file} {
  report_failing_paths -format tsv -max_count 200 -file $file
}

