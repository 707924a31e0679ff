set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)
read_db $build/route.odb
set block [ord::get_db_block]

# sign-off views
write_db $build/final.odb
write_def $build/final.def

# router's check on a fresh read
drt::check_drc -output_file $build/check_drc_fresh.rpt -marker_name fresh
set category [$block findMarkerCategory fresh]
puts "trial: [$category getMarkerCount] markers on a fresh read"
foreach rule [$category getMarkerCategories] {
    puts "trial:   [$rule getName]: [$rule getMarkerCount]"
}
