# ============================================================================
# torus_router_eco1_shared.toml : settings that both ECO 1 revisions share
# ============================================================================
# Release 1.1 is release 1.0 of each revision with the functional ECO of
# eco/eco1.patch (error counters cleared by an APB write) and spare cells.
# Release 1.0's configurations stay as they are: its netlists have none of
# the new signals that the crossings below name.
# ----------------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------------
# files.synth is the resynthesized patched RTL, against which equivalence is
# judged. It has no scan: the ECO stage adds the new flops as scan flops and
# stitches them into the chains of release 1.0.
[files]
synth = "build/eco1/synth/torus_router.v"
def   = "build/$variant/6_final.def"
gds   = "build/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Buffer banks
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the resynthesized patched netlist has no scan; release 1.0's chains come with its routed database, and the ECO stitches the new flops into them by a listed name"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]",
          "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register of the APB map has a field above bit 23, so these read data bits are always 0"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register of the APB map has a field above bit 23, so these write data bits are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.cause",
          "u_config_sync.status", "u_config_sync.awake",
          "u_counter_sync.request", "u_counter_sync.acknowledge"]
reason = "request and acknowledge of the configuration and counter handshakes, and the registered STATUS bits (fault causes, state and core awake), each into a two-stage rtr_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage"]
modes  = ["func"]
reason = "APB reset pin into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_counter_sync.snapshot"]
to     = ["u_counter_sync.value"]
reason = "counter snapshot held in clk flops while the synchronized acknowledge loads it into pclk flops"

[[crossing]]
scheme = "qualified"
from   = ["u_counter_sync.held_index", "u_counter_sync.held_clear"]
to     = ["u_counter_sync.clear"]
reason = "counter index and clear bit of an APB write, held in pclk flops from the rise of the request until the acknowledge is seen, and sampled by the core in the cycle of its snapshot under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.transfer"]
to     = ["u_config_sync.cause", "u_config_sync.node", "u_config_sync.ring", "u_config_sync.state"]
reason = "configuration held in pclk flops while the synchronized acknowledge loads it into the core's shadow registers"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------
# Under the permutation of the workload run every stream stays on the bypass
# and the banks idle. The lockstep run starts chunks on all eight inputs in
# the same cycle with mixed lengths and destinations that change from packet
# to packet, so packets meet on their outputs and go through the banks, and
# then fills and drains the whole buffer. The shuffle_offset run, which
# loads every output more evenly, fails its own rate check and so cannot
# give the activity.
[power]
workload = "test=lockstep"

# ----------------------------------------------------------------------------
# Long run
# ----------------------------------------------------------------------------
# The header_top run takes every input's ERR_HDR counter to 65,535, holds it
# there for 256 more bad headers and clears it with a core reset. A bad header
# counts at most once in eight cycles, so the run takes 530,431 cycles, about
# 19 s in the sign-off simulator, beyond what the design's own bench can add
# within its 40 s. It runs as an extra bench of the same testbench, so the
# coverage and mutant checks count it (the release bars count only the
# design's own bench).
[[extra_bench]]
top       = "torus_router_tb"
files     = ["build/eco1/src/tb/rtr_ref_pkg.sv", "build/eco1/src/tb/torus_router_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=header_top"]

# ----------------------------------------------------------------------------
# Figures of the ECO
# ----------------------------------------------------------------------------
# No cell of release 1.0 moves or changes size. The ECO removes exactly the
# 858 cells of the old cones, which the [frozen] table excepts. It adds the
# 875 spares and the 1,828 cells of the copied cones, with room for about
# 300 repair and isolation cells (135 in base and 161 in narrow), so the
# bound on cells added stands about 5% above both builds. Each revision
# bounds its rerouted nets in its own configuration (specification,
# Section 10.4).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 858

[[goal]]
figure = "cells_added"
max    = 3000
