u_host_if.u_host_state.state[0]$_DFFE_PN1P_
u_host_if.u_host_state.state[1]$_DFFE_PN1P_
u_host_if.u_core_state.state[0]$_DFFE_PN1P_
u_host_if.u_core_state.state[1]$_DFFE_PN1P_
