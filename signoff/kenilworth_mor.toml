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
from = ["u_apb.request", "u_config.acknowledge", "u_config.reset_notice", "u_apb.notice_acknowledge"]
reason = "four-phase request and acknowledge of the APB crossing, and the core reset notice with its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_wdata", "u_config.response_rdata", "u_config.response_error"]
reason = "held by the sender while its request or acknowledge is up, and sampled only after the synchronized handshake; after a core reset the core reloads its response only once the APB half has acknowledged the reset notice, which it does after seeing the acknowledge low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits of APB select nothing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout"

# Power at the workload's steady window. The feed points lie every 2 um along the M9 straps
# under each 16 um bump of the 50 um checkerboard, as flow/scripts/power_sources.tcl writes
# them. The macro figures are 1.8 mW for each 256x128 and 1.2 mW for the 256x64 times the
# highest enable rate that checks/power_ratio.py measured in the workload (1.0 and 0.019).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 0.023
sources.VDD = [
  ["M9", 28.460, 18.000],
  ["M9", 28.460, 20.000],
  ["M9", 28.460, 22.000],
  ["M9", 28.460, 24.000],
  ["M9", 28.460, 26.000],
  ["M9", 28.460, 28.000],
  ["M9", 28.460, 30.000],
  ["M9", 28.460, 32.000],
  ["M9", 23.060, 18.000],
  ["M9", 23.060, 20.000],
  ["M9", 23.060, 22.000],
  ["M9", 23.060, 24.000],
  ["M9", 23.060, 26.000],
  ["M9", 23.060, 28.000],
  ["M9", 23.060, 30.000],
  ["M9", 23.060, 32.000],
  ["M9", 17.660, 18.000],
  ["M9", 17.660, 20.000],
  ["M9", 17.660, 22.000],
  ["M9", 17.660, 24.000],
  ["M9", 17.660, 26.000],
  ["M9", 17.660, 28.000],
  ["M9", 17.660, 30.000],
  ["M9", 17.660, 32.000],
  ["M9", 82.460, 68.000],
  ["M9", 82.460, 70.000],
  ["M9", 82.460, 72.000],
  ["M9", 82.460, 74.000],
  ["M9", 82.460, 76.000],
  ["M9", 82.460, 78.000],
  ["M9", 82.460, 80.000],
  ["M9", 82.460, 82.000],
  ["M9", 77.060, 68.000],
  ["M9", 77.060, 70.000],
  ["M9", 77.060, 72.000],
  ["M9", 77.060, 74.000],
  ["M9", 77.060, 76.000],
  ["M9", 77.060, 78.000],
  ["M9", 77.060, 80.000],
  ["M9", 77.060, 82.000],
  ["M9", 71.660, 68.000],
  ["M9", 71.660, 70.000],
  ["M9", 71.660, 72.000],
  ["M9", 71.660, 74.000],
  ["M9", 71.660, 76.000],
  ["M9", 71.660, 78.000],
  ["M9", 71.660, 80.000],
  ["M9", 71.660, 82.000],
  ["M9", 131.060, 18.000],
  ["M9", 131.060, 20.000],
  ["M9", 131.060, 22.000],
  ["M9", 131.060, 24.000],
  ["M9", 131.060, 26.000],
  ["M9", 131.060, 28.000],
  ["M9", 131.060, 30.000],
  ["M9", 131.060, 32.000],
  ["M9", 125.660, 18.000],
  ["M9", 125.660, 20.000],
  ["M9", 125.660, 22.000],
  ["M9", 125.660, 24.000],
  ["M9", 125.660, 26.000],
  ["M9", 125.660, 28.000],
  ["M9", 125.660, 30.000],
  ["M9", 125.660, 32.000],
  ["M9", 120.260, 18.000],
  ["M9", 120.260, 20.000],
  ["M9", 120.260, 22.000],
  ["M9", 120.260, 24.000],
  ["M9", 120.260, 26.000],
  ["M9", 120.260, 28.000],
  ["M9", 120.260, 30.000],
  ["M9", 120.260, 32.000],
  ["M9", 179.660, 68.000],
  ["M9", 179.660, 70.000],
  ["M9", 179.660, 72.000],
  ["M9", 179.660, 74.000],
  ["M9", 179.660, 76.000],
  ["M9", 179.660, 78.000],
  ["M9", 179.660, 80.000],
  ["M9", 179.660, 82.000],
  ["M9", 174.260, 68.000],
  ["M9", 174.260, 70.000],
  ["M9", 174.260, 72.000],
  ["M9", 174.260, 74.000],
  ["M9", 174.260, 76.000],
  ["M9", 174.260, 78.000],
  ["M9", 174.260, 80.000],
  ["M9", 174.260, 82.000],
  ["M9", 168.860, 68.000],
  ["M9", 168.860, 70.000],
  ["M9", 168.860, 72.000],
  ["M9", 168.860, 74.000],
  ["M9", 168.860, 76.000],
  ["M9", 168.860, 78.000],
  ["M9", 168.860, 80.000],
  ["M9", 168.860, 82.000],
  ["M9", 228.260, 18.000],
  ["M9", 228.260, 20.000],
  ["M9", 228.260, 22.000],
  ["M9", 228.260, 24.000],
  ["M9", 228.260, 26.000],
  ["M9", 228.260, 28.000],
  ["M9", 228.260, 30.000],
  ["M9", 228.260, 32.000],
  ["M9", 222.860, 18.000],
  ["M9", 222.860, 20.000],
  ["M9", 222.860, 22.000],
  ["M9", 222.860, 24.000],
  ["M9", 222.860, 26.000],
  ["M9", 222.860, 28.000],
  ["M9", 222.860, 30.000],
  ["M9", 222.860, 32.000],
  ["M9", 217.460, 18.000],
  ["M9", 217.460, 20.000],
  ["M9", 217.460, 22.000],
  ["M9", 217.460, 24.000],
  ["M9", 217.460, 26.000],
  ["M9", 217.460, 28.000],
  ["M9", 217.460, 30.000],
  ["M9", 217.460, 32.000],
  ["M9", 282.260, 68.000],
  ["M9", 282.260, 70.000],
  ["M9", 282.260, 72.000],
  ["M9", 282.260, 74.000],
  ["M9", 282.260, 76.000],
  ["M9", 282.260, 78.000],
  ["M9", 282.260, 80.000],
  ["M9", 282.260, 82.000],
  ["M9", 276.860, 68.000],
  ["M9", 276.860, 70.000],
  ["M9", 276.860, 72.000],
  ["M9", 276.860, 74.000],
  ["M9", 276.860, 76.000],
  ["M9", 276.860, 78.000],
  ["M9", 276.860, 80.000],
  ["M9", 276.860, 82.000],
  ["M9", 271.460, 68.000],
  ["M9", 271.460, 70.000],
  ["M9", 271.460, 72.000],
  ["M9", 271.460, 74.000],
  ["M9", 271.460, 76.000],
  ["M9", 271.460, 78.000],
  ["M9", 271.460, 80.000],
  ["M9", 271.460, 82.000],
  ["M9", 330.860, 18.000],
  ["M9", 330.860, 20.000],
  ["M9", 330.860, 22.000],
  ["M9", 330.860, 24.000],
  ["M9", 330.860, 26.000],
  ["M9", 330.860, 28.000],
  ["M9", 330.860, 30.000],
  ["M9", 330.860, 32.000],
  ["M9", 325.460, 18.000],
  ["M9", 325.460, 20.000],
  ["M9", 325.460, 22.000],
  ["M9", 325.460, 24.000],
  ["M9", 325.460, 26.000],
  ["M9", 325.460, 28.000],
  ["M9", 325.460, 30.000],
  ["M9", 325.460, 32.000],
  ["M9", 320.060, 18.000],
  ["M9", 320.060, 20.000],
  ["M9", 320.060, 22.000],
  ["M9", 320.060, 24.000],
  ["M9", 320.060, 26.000],
  ["M9", 320.060, 28.000],
  ["M9", 320.060, 30.000],
  ["M9", 320.060, 32.000],
  ["M9", 379.460, 68.000],
  ["M9", 379.460, 70.000],
  ["M9", 379.460, 72.000],
  ["M9", 379.460, 74.000],
  ["M9", 379.460, 76.000],
  ["M9", 379.460, 78.000],
  ["M9", 379.460, 80.000],
  ["M9", 379.460, 82.000],
  ["M9", 374.060, 68.000],
  ["M9", 374.060, 70.000],
  ["M9", 374.060, 72.000],
  ["M9", 374.060, 74.000],
  ["M9", 374.060, 76.000],
  ["M9", 374.060, 78.000],
  ["M9", 374.060, 80.000],
  ["M9", 374.060, 82.000],
  ["M9", 368.660, 68.000],
  ["M9", 368.660, 70.000],
  ["M9", 368.660, 72.000],
  ["M9", 368.660, 74.000],
  ["M9", 368.660, 76.000],
  ["M9", 368.660, 78.000],
  ["M9", 368.660, 80.000],
  ["M9", 368.660, 82.000],
  ["M9", 428.060, 18.000],
  ["M9", 428.060, 20.000],
  ["M9", 428.060, 22.000],
  ["M9", 428.060, 24.000],
  ["M9", 428.060, 26.000],
  ["M9", 428.060, 28.000],
  ["M9", 428.060, 30.000],
  ["M9", 428.060, 32.000],
  ["M9", 422.660, 18.000],
  ["M9", 422.660, 20.000],
  ["M9", 422.660, 22.000],
  ["M9", 422.660, 24.000],
  ["M9", 422.660, 26.000],
  ["M9", 422.660, 28.000],
  ["M9", 422.660, 30.000],
  ["M9", 422.660, 32.000],
  ["M9", 417.260, 18.000],
  ["M9", 417.260, 20.000],
  ["M9", 417.260, 22.000],
  ["M9", 417.260, 24.000],
  ["M9", 417.260, 26.000],
  ["M9", 417.260, 28.000],
  ["M9", 417.260, 30.000],
  ["M9", 417.260, 32.000],
]
sources.VSS = [
  ["M9", 31.160, 68.000],
  ["M9", 31.160, 70.000],
  ["M9", 31.160, 72.000],
  ["M9", 31.160, 74.000],
  ["M9", 31.160, 76.000],
  ["M9", 31.160, 78.000],
  ["M9", 31.160, 80.000],
  ["M9", 31.160, 82.000],
  ["M9", 25.760, 68.000],
  ["M9", 25.760, 70.000],
  ["M9", 25.760, 72.000],
  ["M9", 25.760, 74.000],
  ["M9", 25.760, 76.000],
  ["M9", 25.760, 78.000],
  ["M9", 25.760, 80.000],
  ["M9", 25.760, 82.000],
  ["M9", 20.360, 68.000],
  ["M9", 20.360, 70.000],
  ["M9", 20.360, 72.000],
  ["M9", 20.360, 74.000],
  ["M9", 20.360, 76.000],
  ["M9", 20.360, 78.000],
  ["M9", 20.360, 80.000],
  ["M9", 20.360, 82.000],
  ["M9", 79.760, 18.000],
  ["M9", 79.760, 20.000],
  ["M9", 79.760, 22.000],
  ["M9", 79.760, 24.000],
  ["M9", 79.760, 26.000],
  ["M9", 79.760, 28.000],
  ["M9", 79.760, 30.000],
  ["M9", 79.760, 32.000],
  ["M9", 74.360, 18.000],
  ["M9", 74.360, 20.000],
  ["M9", 74.360, 22.000],
  ["M9", 74.360, 24.000],
  ["M9", 74.360, 26.000],
  ["M9", 74.360, 28.000],
  ["M9", 74.360, 30.000],
  ["M9", 74.360, 32.000],
  ["M9", 68.960, 18.000],
  ["M9", 68.960, 20.000],
  ["M9", 68.960, 22.000],
  ["M9", 68.960, 24.000],
  ["M9", 68.960, 26.000],
  ["M9", 68.960, 28.000],
  ["M9", 68.960, 30.000],
  ["M9", 68.960, 32.000],
  ["M9", 128.360, 68.000],
  ["M9", 128.360, 70.000],
  ["M9", 128.360, 72.000],
  ["M9", 128.360, 74.000],
  ["M9", 128.360, 76.000],
  ["M9", 128.360, 78.000],
  ["M9", 128.360, 80.000],
  ["M9", 128.360, 82.000],
  ["M9", 122.960, 68.000],
  ["M9", 122.960, 70.000],
  ["M9", 122.960, 72.000],
  ["M9", 122.960, 74.000],
  ["M9", 122.960, 76.000],
  ["M9", 122.960, 78.000],
  ["M9", 122.960, 80.000],
  ["M9", 122.960, 82.000],
  ["M9", 117.560, 68.000],
  ["M9", 117.560, 70.000],
  ["M9", 117.560, 72.000],
  ["M9", 117.560, 74.000],
  ["M9", 117.560, 76.000],
  ["M9", 117.560, 78.000],
  ["M9", 117.560, 80.000],
  ["M9", 117.560, 82.000],
  ["M9", 182.360, 18.000],
  ["M9", 182.360, 20.000],
  ["M9", 182.360, 22.000],
  ["M9", 182.360, 24.000],
  ["M9", 182.360, 26.000],
  ["M9", 182.360, 28.000],
  ["M9", 182.360, 30.000],
  ["M9", 182.360, 32.000],
  ["M9", 176.960, 18.000],
  ["M9", 176.960, 20.000],
  ["M9", 176.960, 22.000],
  ["M9", 176.960, 24.000],
  ["M9", 176.960, 26.000],
  ["M9", 176.960, 28.000],
  ["M9", 176.960, 30.000],
  ["M9", 176.960, 32.000],
  ["M9", 171.560, 18.000],
  ["M9", 171.560, 20.000],
  ["M9", 171.560, 22.000],
  ["M9", 171.560, 24.000],
  ["M9", 171.560, 26.000],
  ["M9", 171.560, 28.000],
  ["M9", 171.560, 30.000],
  ["M9", 171.560, 32.000],
  ["M9", 230.960, 68.000],
  ["M9", 230.960, 70.000],
  ["M9", 230.960, 72.000],
  ["M9", 230.960, 74.000],
  ["M9", 230.960, 76.000],
  ["M9", 230.960, 78.000],
  ["M9", 230.960, 80.000],
  ["M9", 230.960, 82.000],
  ["M9", 225.560, 68.000],
  ["M9", 225.560, 70.000],
  ["M9", 225.560, 72.000],
  ["M9", 225.560, 74.000],
  ["M9", 225.560, 76.000],
  ["M9", 225.560, 78.000],
  ["M9", 225.560, 80.000],
  ["M9", 225.560, 82.000],
  ["M9", 220.160, 68.000],
  ["M9", 220.160, 70.000],
  ["M9", 220.160, 72.000],
  ["M9", 220.160, 74.000],
  ["M9", 220.160, 76.000],
  ["M9", 220.160, 78.000],
  ["M9", 220.160, 80.000],
  ["M9", 220.160, 82.000],
  ["M9", 279.560, 18.000],
  ["M9", 279.560, 20.000],
  ["M9", 279.560, 22.000],
  ["M9", 279.560, 24.000],
  ["M9", 279.560, 26.000],
  ["M9", 279.560, 28.000],
  ["M9", 279.560, 30.000],
  ["M9", 279.560, 32.000],
  ["M9", 274.160, 18.000],
  ["M9", 274.160, 20.000],
  ["M9", 274.160, 22.000],
  ["M9", 274.160, 24.000],
  ["M9", 274.160, 26.000],
  ["M9", 274.160, 28.000],
  ["M9", 274.160, 30.000],
  ["M9", 274.160, 32.000],
  ["M9", 268.760, 18.000],
  ["M9", 268.760, 20.000],
  ["M9", 268.760, 22.000],
  ["M9", 268.760, 24.000],
  ["M9", 268.760, 26.000],
  ["M9", 268.760, 28.000],
  ["M9", 268.760, 30.000],
  ["M9", 268.760, 32.000],
  ["M9", 328.160, 68.000],
  ["M9", 328.160, 70.000],
  ["M9", 328.160, 72.000],
  ["M9", 328.160, 74.000],
  ["M9", 328.160, 76.000],
  ["M9", 328.160, 78.000],
  ["M9", 328.160, 80.000],
  ["M9", 328.160, 82.000],
  ["M9", 322.760, 68.000],
  ["M9", 322.760, 70.000],
  ["M9", 322.760, 72.000],
  ["M9", 322.760, 74.000],
  ["M9", 322.760, 76.000],
  ["M9", 322.760, 78.000],
  ["M9", 322.760, 80.000],
  ["M9", 322.760, 82.000],
  ["M9", 317.360, 68.000],
  ["M9", 317.360, 70.000],
  ["M9", 317.360, 72.000],
  ["M9", 317.360, 74.000],
  ["M9", 317.360, 76.000],
  ["M9", 317.360, 78.000],
  ["M9", 317.360, 80.000],
  ["M9", 317.360, 82.000],
  ["M9", 382.160, 18.000],
  ["M9", 382.160, 20.000],
  ["M9", 382.160, 22.000],
  ["M9", 382.160, 24.000],
  ["M9", 382.160, 26.000],
  ["M9", 382.160, 28.000],
  ["M9", 382.160, 30.000],
  ["M9", 382.160, 32.000],
  ["M9", 376.760, 18.000],
  ["M9", 376.760, 20.000],
  ["M9", 376.760, 22.000],
  ["M9", 376.760, 24.000],
  ["M9", 376.760, 26.000],
  ["M9", 376.760, 28.000],
  ["M9", 376.760, 30.000],
  ["M9", 376.760, 32.000],
  ["M9", 371.360, 18.000],
  ["M9", 371.360, 20.000],
  ["M9", 371.360, 22.000],
  ["M9", 371.360, 24.000],
  ["M9", 371.360, 26.000],
  ["M9", 371.360, 28.000],
  ["M9", 371.360, 30.000],
  ["M9", 371.360, 32.000],
  ["M9", 430.760, 68.000],
  ["M9", 430.760, 70.000],
  ["M9", 430.760, 72.000],
  ["M9", 430.760, 74.000],
  ["M9", 430.760, 76.000],
  ["M9", 430.760, 78.000],
  ["M9", 430.760, 80.000],
  ["M9", 430.760, 82.000],
  ["M9", 425.360, 68.000],
  ["M9", 425.360, 70.000],
  ["M9", 425.360, 72.000],
  ["M9", 425.360, 74.000],
  ["M9", 425.360, 76.000],
  ["M9", 425.360, 78.000],
  ["M9", 425.360, 80.000],
  ["M9", 425.360, 82.000],
  ["M9", 419.960, 68.000],
  ["M9", 419.960, 70.000],
  ["M9", 419.960, 72.000],
  ["M9", 419.960, 74.000],
  ["M9", 419.960, 76.000],
  ["M9", 419.960, 78.000],
  ["M9", 419.960, 80.000],
  ["M9", 419.960, 82.000],
]
