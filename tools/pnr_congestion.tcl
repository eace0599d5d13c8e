# laypnr's routability check on a copy of the placement; the database is unchanged
set routable [check_routability -allow_congestion -report_file $build_dir/logs/congestion.rpt]
puts "routable without overflow: $routable"
