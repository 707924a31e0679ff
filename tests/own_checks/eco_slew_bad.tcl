# Feeds flow/eco_vt.tcl's slew report reader a well-formed report and then one with a line
# it cannot read; the second must stop it. A misread first report exits 0, which
# bad_inputs.sh counts as a miss.
source flow/eco_vt.tcl
set good "max slew\n\nPin                                    Limit    Slew   Slack\n------------------------------------------------------------\n_107264_/B                            288.00  325.14  -37.14 (VIOLATED)\n"
if {[vt_slew_parse $good] ne "_107264_/B"} {
    puts "a good slew report was misread"
    exit 0
}
vt_slew_parse "${good}_166188_/Y                            288.00  n/a  -34.52 (VIOLATED)\n"
