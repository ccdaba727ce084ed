# The first spare NAND of group 0 takes its input A from the scan enable net instead of its tie.
set inst [$block findInst spare_0_nand2x1_0]
set iterm [$inst findITerm A]
$iterm disconnect
$iterm connect [[$block findBTerm scan_en] getNet]
