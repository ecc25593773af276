# ----------------------------------------------------------------------------
# ports.sdc  Port budgets of the slice by interface
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Reset, already synchronized by the top
set_input_delay  {*}$outside -max $port_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0            [get_ports rst_n]

# Current-frame lane
set_input_delay  {*}$outside -max $port_budget [get_ports {cur_valid cur_last cur_data*}]
set_input_delay  {*}$outside -min 0            [get_ports {cur_valid cur_last cur_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports cur_ready]
set_output_delay {*}$outside -min 0            [get_ports cur_ready]

# Map lane
set_input_delay  {*}$outside -max $port_budget [get_ports map_ready]
set_input_delay  {*}$outside -min 0            [get_ports map_ready]
set_output_delay {*}$outside -max $port_budget [get_ports {map_valid map_last map_data*}]
set_output_delay {*}$outside -min 0            [get_ports {map_valid map_last map_data*}]

# Crossbar links
set_input_delay  {*}$outside -max $port_budget [get_ports {xb_tx_credit xb_rx_valid xb_rx_data*}]
set_input_delay  {*}$outside -min 0            [get_ports {xb_tx_credit xb_rx_valid xb_rx_data*}]
set_output_delay {*}$outside -max $port_budget [get_ports {xb_tx_valid xb_tx_data* xb_rx_credit}]
set_output_delay {*}$outside -min 0            [get_ports {xb_tx_valid xb_tx_data* xb_rx_credit}]

# Frame control and status
set_input_delay  {*}$outside -max $port_budget [get_ports {ctl_start ctl_release ctl_stat_sel*}]
set_input_delay  {*}$outside -min 0            [get_ports {ctl_start ctl_release ctl_stat_sel*}]
set_output_delay {*}$outside -max $port_budget [get_ports {ctl_sent ctl_rx_idle ctl_done ctl_stat_data* ctl_flag_*}]
set_output_delay {*}$outside -min 0            [get_ports {ctl_sent ctl_rx_idle ctl_done ctl_stat_data* ctl_flag_*}]

# Configuration bus
set_input_delay  {*}$outside -max $port_budget [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay  {*}$outside -min 0            [get_ports {cfg_valid cfg_addr* cfg_data*}]

# Memory BIST
set_input_delay  {*}$outside -max $port_budget [get_ports {mbist_start mbist_buffer mbist_abort mbist_clear}]
set_input_delay  {*}$outside -min 0            [get_ports {mbist_start mbist_buffer mbist_abort mbist_clear}]
set_output_delay {*}$outside -max $port_budget [get_ports {mbist_busy mbist_done mbist_fail*}]
set_output_delay {*}$outside -min 0            [get_ports {mbist_busy mbist_done mbist_fail*}]

# Scan
set_input_delay  {*}$outside -max $port_budget [get_ports {test_se test_si*}]
set_input_delay  {*}$outside -min 0            [get_ports {test_se test_si*}]
set_output_delay {*}$outside -max $port_budget [get_ports test_so*]
set_output_delay {*}$outside -min 0            [get_ports test_so*]
