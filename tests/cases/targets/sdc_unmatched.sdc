# expect: sdc
# says: get_ports m_axis_tstrb*
# The functional constraints and a load on a port that the top does not have
source constraints/seaspray_lfe.func.sdc
set_load 4 [get_ports m_axis_tstrb*]
