# The core reference pin asked of the sign-off helper again
/^set core \[list -clock clk_core /c\
source /opt/signoff/sdc.tcl\
set core [at_mean_arrival clk_core]
