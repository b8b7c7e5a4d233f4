# functional constraints with scan_en free, for placement, the clock tree and repair
set ::scan_enable_free 1
source constraints/func.sdc
