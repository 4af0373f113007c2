# Added after the shift constraints by the sign-off configurations of
# releases 1.0 and 1.1 only, which judge their layouts as they were signed
# off: scan_en held at 1 for the whole of shift. In those layouts the enable
# of u_scorer.next_range[4] hangs on the scan_en port net ahead of the
# buffer tree and, timed as an input of the shift budget, misses hold by
# 52 ps. Release 1.2 moves that enable onto the tree and times scan_en
# without this file.
set_case_analysis 1 [get_ports scan_en]
