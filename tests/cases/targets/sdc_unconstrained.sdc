# expect: constrained
# says: m_axis_tlast
# The functional constraints with the output delay of the last-beat flag taken off again
source constraints/seaspray_lfe.func.sdc
unset_output_delay -clock core_clk [get_ports m_axis_tlast]
