# ============================================================================
# eco1_changes.txt : what ECO 1 changes in the netlist, and where its new
#                    flops join the clock tree and the scan chains
# ============================================================================
# Registers whose next state changed, or that are new
register u_counter_sync.request
register u_counter_sync.captured
register u_counter_sync.held_index[*]
register u_counter_sync.held_clear
register u_counter_sync.clear[*]
register g_input[*].u_input.header_errors[*]
register g_input[*].u_input.credit_errors[*]

# Outputs decoded without a register (DR-43)
output apb_pready
output apb_pslverr

# New flops take the clock net of an existing, ungated flop of their clock
# in the same unit
clock clk  u_counter_sync.acknowledge$_SDFF_PP0_
clock pclk u_counter_sync.request$_DFFE_PP_

# Scan: each new flop joins a chain of its own clock after a listed flop,
# in this order, the same in both revisions (DR-42). Chain 7 is a clk
# chain that holds the counter unit's core flops, chain 8 the pclk chain.
scan 7 u_counter_sync.acknowledge$_SDFF_PP0_  u_counter_sync.clear[0]$_SDFF_PP0_
scan 7 u_counter_sync.clear[0]$_SDFF_PP0_     u_counter_sync.clear[1]$_SDFF_PP0_
scan 7 u_counter_sync.clear[1]$_SDFF_PP0_     u_counter_sync.clear[2]$_SDFF_PP0_
scan 7 u_counter_sync.clear[2]$_SDFF_PP0_     u_counter_sync.clear[3]$_SDFF_PP0_
scan 7 u_counter_sync.clear[3]$_SDFF_PP0_     u_counter_sync.clear[4]$_SDFF_PP0_
scan 7 u_counter_sync.clear[4]$_SDFF_PP0_     u_counter_sync.clear[5]$_SDFF_PP0_
scan 7 u_counter_sync.clear[5]$_SDFF_PP0_     u_counter_sync.clear[6]$_SDFF_PP0_
scan 7 u_counter_sync.clear[6]$_SDFF_PP0_     u_counter_sync.clear[7]$_SDFF_PP0_
scan 7 u_counter_sync.clear[7]$_SDFF_PP0_     u_counter_sync.clear[8]$_SDFF_PP0_
scan 7 u_counter_sync.clear[8]$_SDFF_PP0_     u_counter_sync.clear[9]$_SDFF_PP0_
scan 7 u_counter_sync.clear[9]$_SDFF_PP0_     u_counter_sync.clear[10]$_SDFF_PP0_
scan 7 u_counter_sync.clear[10]$_SDFF_PP0_    u_counter_sync.clear[11]$_SDFF_PP0_
scan 7 u_counter_sync.clear[11]$_SDFF_PP0_    u_counter_sync.clear[12]$_SDFF_PP0_
scan 7 u_counter_sync.clear[12]$_SDFF_PP0_    u_counter_sync.clear[13]$_SDFF_PP0_
scan 7 u_counter_sync.clear[13]$_SDFF_PP0_    u_counter_sync.clear[14]$_SDFF_PP0_
scan 7 u_counter_sync.clear[14]$_SDFF_PP0_    u_counter_sync.clear[15]$_SDFF_PP0_
scan 8 u_counter_sync.captured$_DFFE_PP_      u_counter_sync.held_clear$_DFFE_PP_
scan 8 u_counter_sync.held_clear$_DFFE_PP_    u_counter_sync.held_index[0]$_DFFE_PP_
scan 8 u_counter_sync.held_index[0]$_DFFE_PP_ u_counter_sync.held_index[1]$_DFFE_PP_
scan 8 u_counter_sync.held_index[1]$_DFFE_PP_ u_counter_sync.held_index[2]$_DFFE_PP_
scan 8 u_counter_sync.held_index[2]$_DFFE_PP_ u_counter_sync.held_index[3]$_DFFE_PP_
