# bcjr_top scan, 1,000 MHz grade: the released top's, with the grade's
# partition chains counted in the spread
source flow/bcjr_top/scan.tcl
set scan_block_reports [list [file join [file dirname $block_views] reports scan_chains.rpt]]
