# bad input for the scan shift check: the second and third flops of the first chain change places
NR == 3 { held = $0; next }
NR == 4 { print; print held; next }
{ print }
