# Kenilworth-MOR sign-off configuration

include = "signoff/kenilworth_mor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized by two plain flops in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config.acknowledge"]
reason = "four-phase request and acknowledge of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata", "u_config.response_rdata", "u_config.response_error"]
reason = "held by the sender while its request or acknowledge is up, and sampled only after the synchronized handshake"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits of APB select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Power at the workload's steady window. The feed points are the M9 straps under each
# bump of the 50 um checkerboard, as flow/scripts/power_sources.tcl writes them, and the
# macro figures are 1.8 mW for each 256x128 and 1.2 mW for the 256x64 times the highest
# enable rate that checks/power_ratio.py measured in the workload (1.0 and 0.019).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 0.023
sources.VDD = [
  ["M9", 31.160, 25.000],
  ["M9", 20.360, 25.000],
  ["M9", 74.360, 75.000],
  ["M9", 128.360, 25.000],
  ["M9", 117.560, 25.000],
  ["M9", 182.360, 75.000],
  ["M9", 171.560, 75.000],
  ["M9", 225.560, 25.000],
  ["M9", 279.560, 75.000],
  ["M9", 268.760, 75.000],
  ["M9", 322.760, 25.000],
  ["M9", 376.760, 75.000],
  ["M9", 430.760, 25.000],
  ["M9", 419.960, 25.000],
]
sources.VSS = [
  ["M9", 25.760, 75.000],
  ["M9", 79.760, 25.000],
  ["M9", 68.960, 25.000],
  ["M9", 122.960, 75.000],
  ["M9", 176.960, 25.000],
  ["M9", 230.960, 75.000],
  ["M9", 220.160, 75.000],
  ["M9", 274.160, 25.000],
  ["M9", 328.160, 75.000],
  ["M9", 317.360, 75.000],
  ["M9", 382.160, 25.000],
  ["M9", 371.360, 25.000],
  ["M9", 425.360, 75.000],
]
