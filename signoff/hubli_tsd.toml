include = "signoff/hubli_tsd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/syn/hubli_tsd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the first placement; functional mode holds scan_en and test_mode at 0"

# reset pins: each passes its own three-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, synchronized on both edges by three flops in their own clock"

# single-bit flags between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.ack_q", "u_regs.copy_request_q", "u_regs.copy_ack_q", "u_regs.up_q", "u_regs.core_up_q", "u_regs.exercise_q", "u_regs.status_q", "u_regs.fail_q", "u_regs.u_sync_core_up.stage2_q"]
reason = "request and acknowledge of the access and copy handshakes, the reset state of each side, the memory exercise bit, and the core status and memory-test flags, each a single register bit through a two-flop synchronizer"

# words held still while a handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.op_bist_q", "u_regs.op_write_q", "u_regs.op_word_q", "u_regs.op_slice_q", "u_regs.staging_q"]
reason = "the APB side loads the operation and the staging word before it raises the request and holds them until the acknowledge falls; the core side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.step_q", "u_regs.mul_q", "u_regs.rd_q"]
reason = "segment shadows are held while the copy handshake is up, and the core side copies them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error_q", "u_regs.read_hold_q"]
reason = "the core side sets the access result before it raises the acknowledge and keeps it until the request falls; the APB side reads it on the synchronized acknowledge"

# supply feed points on the M9 straps under each bump's landing, as flow/bumps.py finds them on the floorplan
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
    ["M9", 21.628, 46.385],
    ["M9", 21.628, 49.385],
    ["M9", 21.628, 52.385],
    ["M9", 17.628, 43.385],
    ["M9", 17.628, 46.385],
    ["M9", 17.628, 49.385],
    ["M9", 17.628, 52.385],
    ["M9", 17.628, 55.385],
    ["M9", 13.628, 43.385],
    ["M9", 13.628, 46.385],
    ["M9", 13.628, 49.385],
    ["M9", 13.628, 52.385],
    ["M9", 13.628, 55.385],
    ["M9", 9.628, 46.385],
    ["M9", 9.628, 49.385],
    ["M9", 9.628, 52.385],
    ["M9", 21.628, 96.385],
    ["M9", 21.628, 99.385],
    ["M9", 21.628, 102.385],
    ["M9", 17.628, 93.385],
    ["M9", 17.628, 96.385],
    ["M9", 17.628, 99.385],
    ["M9", 17.628, 102.385],
    ["M9", 17.628, 105.385],
    ["M9", 13.628, 93.385],
    ["M9", 13.628, 96.385],
    ["M9", 13.628, 99.385],
    ["M9", 13.628, 102.385],
    ["M9", 13.628, 105.385],
    ["M9", 9.628, 96.385],
    ["M9", 9.628, 99.385],
    ["M9", 9.628, 102.385],
    ["M9", 71.628, 46.385],
    ["M9", 71.628, 49.385],
    ["M9", 71.628, 52.385],
    ["M9", 67.628, 43.385],
    ["M9", 67.628, 46.385],
    ["M9", 67.628, 49.385],
    ["M9", 67.628, 52.385],
    ["M9", 67.628, 55.385],
    ["M9", 63.628, 43.385],
    ["M9", 63.628, 46.385],
    ["M9", 63.628, 49.385],
    ["M9", 63.628, 52.385],
    ["M9", 63.628, 55.385],
    ["M9", 59.628, 46.385],
    ["M9", 59.628, 49.385],
    ["M9", 59.628, 52.385],
    ["M9", 71.628, 96.385],
    ["M9", 71.628, 99.385],
    ["M9", 71.628, 102.385],
    ["M9", 67.628, 93.385],
    ["M9", 67.628, 96.385],
    ["M9", 67.628, 99.385],
    ["M9", 67.628, 102.385],
    ["M9", 67.628, 105.385],
    ["M9", 63.628, 93.385],
    ["M9", 63.628, 96.385],
    ["M9", 63.628, 99.385],
    ["M9", 63.628, 102.385],
    ["M9", 63.628, 105.385],
    ["M9", 59.628, 96.385],
    ["M9", 59.628, 99.385],
    ["M9", 59.628, 102.385],
    ["M9", 121.628, 46.385],
    ["M9", 121.628, 49.385],
    ["M9", 121.628, 52.385],
    ["M9", 117.628, 43.385],
    ["M9", 117.628, 46.385],
    ["M9", 117.628, 49.385],
    ["M9", 117.628, 52.385],
    ["M9", 117.628, 55.385],
    ["M9", 113.628, 43.385],
    ["M9", 113.628, 46.385],
    ["M9", 113.628, 49.385],
    ["M9", 113.628, 52.385],
    ["M9", 113.628, 55.385],
    ["M9", 109.628, 46.385],
    ["M9", 109.628, 49.385],
    ["M9", 109.628, 52.385],
    ["M9", 121.628, 96.385],
    ["M9", 121.628, 99.385],
    ["M9", 121.628, 102.385],
    ["M9", 117.628, 93.385],
    ["M9", 117.628, 96.385],
    ["M9", 117.628, 99.385],
    ["M9", 117.628, 102.385],
    ["M9", 117.628, 105.385],
    ["M9", 113.628, 93.385],
    ["M9", 113.628, 96.385],
    ["M9", 113.628, 99.385],
    ["M9", 113.628, 102.385],
    ["M9", 113.628, 105.385],
    ["M9", 109.628, 96.385],
    ["M9", 109.628, 99.385],
    ["M9", 109.628, 102.385],
    ["M9", 171.628, 46.385],
    ["M9", 171.628, 49.385],
    ["M9", 171.628, 52.385],
    ["M9", 167.628, 43.385],
    ["M9", 167.628, 46.385],
    ["M9", 167.628, 49.385],
    ["M9", 167.628, 52.385],
    ["M9", 167.628, 55.385],
    ["M9", 163.628, 43.385],
    ["M9", 163.628, 46.385],
    ["M9", 163.628, 49.385],
    ["M9", 163.628, 52.385],
    ["M9", 163.628, 55.385],
    ["M9", 159.628, 46.385],
    ["M9", 159.628, 49.385],
    ["M9", 159.628, 52.385],
    ["M9", 171.628, 96.385],
    ["M9", 171.628, 99.385],
    ["M9", 171.628, 102.385],
    ["M9", 167.628, 93.385],
    ["M9", 167.628, 96.385],
    ["M9", 167.628, 99.385],
    ["M9", 167.628, 102.385],
    ["M9", 167.628, 105.385],
    ["M9", 163.628, 93.385],
    ["M9", 163.628, 96.385],
    ["M9", 163.628, 99.385],
    ["M9", 163.628, 102.385],
    ["M9", 163.628, 105.385],
    ["M9", 159.628, 96.385],
    ["M9", 159.628, 99.385],
    ["M9", 159.628, 102.385],
    ["M9", 221.628, 46.385],
    ["M9", 221.628, 49.385],
    ["M9", 221.628, 52.385],
    ["M9", 217.628, 43.385],
    ["M9", 217.628, 46.385],
    ["M9", 217.628, 49.385],
    ["M9", 217.628, 52.385],
    ["M9", 217.628, 55.385],
    ["M9", 213.628, 43.385],
    ["M9", 213.628, 46.385],
    ["M9", 213.628, 49.385],
    ["M9", 213.628, 52.385],
    ["M9", 213.628, 55.385],
    ["M9", 209.628, 46.385],
    ["M9", 209.628, 49.385],
    ["M9", 209.628, 52.385],
    ["M9", 221.628, 96.385],
    ["M9", 221.628, 99.385],
    ["M9", 221.628, 102.385],
    ["M9", 217.628, 93.385],
    ["M9", 217.628, 96.385],
    ["M9", 217.628, 99.385],
    ["M9", 217.628, 102.385],
    ["M9", 217.628, 105.385],
    ["M9", 213.628, 93.385],
    ["M9", 213.628, 96.385],
    ["M9", 213.628, 99.385],
    ["M9", 213.628, 102.385],
    ["M9", 213.628, 105.385],
    ["M9", 209.628, 96.385],
    ["M9", 209.628, 99.385],
    ["M9", 209.628, 102.385],
    ["M9", 271.628, 46.385],
    ["M9", 271.628, 49.385],
    ["M9", 271.628, 52.385],
    ["M9", 267.628, 43.385],
    ["M9", 267.628, 46.385],
    ["M9", 267.628, 49.385],
    ["M9", 267.628, 52.385],
    ["M9", 267.628, 55.385],
    ["M9", 263.628, 43.385],
    ["M9", 263.628, 46.385],
    ["M9", 263.628, 49.385],
    ["M9", 263.628, 52.385],
    ["M9", 263.628, 55.385],
    ["M9", 259.628, 46.385],
    ["M9", 259.628, 49.385],
    ["M9", 259.628, 52.385],
    ["M9", 271.628, 96.385],
    ["M9", 271.628, 99.385],
    ["M9", 271.628, 102.385],
    ["M9", 267.628, 93.385],
    ["M9", 267.628, 96.385],
    ["M9", 267.628, 99.385],
    ["M9", 267.628, 102.385],
    ["M9", 267.628, 105.385],
    ["M9", 263.628, 93.385],
    ["M9", 263.628, 96.385],
    ["M9", 263.628, 99.385],
    ["M9", 263.628, 102.385],
    ["M9", 263.628, 105.385],
    ["M9", 259.628, 96.385],
    ["M9", 259.628, 99.385],
    ["M9", 259.628, 102.385],
    ["M9", 321.628, 46.385],
    ["M9", 321.628, 49.385],
    ["M9", 321.628, 52.385],
    ["M9", 317.628, 43.385],
    ["M9", 317.628, 46.385],
    ["M9", 317.628, 49.385],
    ["M9", 317.628, 52.385],
    ["M9", 317.628, 55.385],
    ["M9", 313.628, 43.385],
    ["M9", 313.628, 46.385],
    ["M9", 313.628, 49.385],
    ["M9", 313.628, 52.385],
    ["M9", 313.628, 55.385],
    ["M9", 309.628, 46.385],
    ["M9", 309.628, 49.385],
    ["M9", 309.628, 52.385],
    ["M9", 321.628, 96.385],
    ["M9", 321.628, 99.385],
    ["M9", 321.628, 102.385],
    ["M9", 317.628, 93.385],
    ["M9", 317.628, 96.385],
    ["M9", 317.628, 99.385],
    ["M9", 317.628, 102.385],
    ["M9", 317.628, 105.385],
    ["M9", 313.628, 93.385],
    ["M9", 313.628, 96.385],
    ["M9", 313.628, 99.385],
    ["M9", 313.628, 102.385],
    ["M9", 313.628, 105.385],
    ["M9", 309.628, 96.385],
    ["M9", 309.628, 99.385],
    ["M9", 309.628, 102.385],
    ["M9", 371.628, 46.385],
    ["M9", 371.628, 49.385],
    ["M9", 371.628, 52.385],
    ["M9", 367.628, 43.385],
    ["M9", 367.628, 46.385],
    ["M9", 367.628, 49.385],
    ["M9", 367.628, 52.385],
    ["M9", 367.628, 55.385],
    ["M9", 363.628, 43.385],
    ["M9", 363.628, 46.385],
    ["M9", 363.628, 49.385],
    ["M9", 363.628, 52.385],
    ["M9", 363.628, 55.385],
    ["M9", 359.628, 46.385],
    ["M9", 359.628, 49.385],
    ["M9", 359.628, 52.385],
    ["M9", 371.628, 96.385],
    ["M9", 371.628, 99.385],
    ["M9", 371.628, 102.385],
    ["M9", 367.628, 93.385],
    ["M9", 367.628, 96.385],
    ["M9", 367.628, 99.385],
    ["M9", 367.628, 102.385],
    ["M9", 367.628, 105.385],
    ["M9", 363.628, 93.385],
    ["M9", 363.628, 96.385],
    ["M9", 363.628, 99.385],
    ["M9", 363.628, 102.385],
    ["M9", 363.628, 105.385],
    ["M9", 359.628, 96.385],
    ["M9", 359.628, 99.385],
    ["M9", 359.628, 102.385],
    ["M9", 421.628, 46.385],
    ["M9", 421.628, 49.385],
    ["M9", 421.628, 52.385],
    ["M9", 417.628, 43.385],
    ["M9", 417.628, 46.385],
    ["M9", 417.628, 49.385],
    ["M9", 417.628, 52.385],
    ["M9", 417.628, 55.385],
    ["M9", 413.628, 43.385],
    ["M9", 413.628, 46.385],
    ["M9", 413.628, 49.385],
    ["M9", 413.628, 52.385],
    ["M9", 413.628, 55.385],
    ["M9", 409.628, 46.385],
    ["M9", 409.628, 49.385],
    ["M9", 409.628, 52.385],
    ["M9", 421.628, 96.385],
    ["M9", 421.628, 99.385],
    ["M9", 421.628, 102.385],
    ["M9", 417.628, 93.385],
    ["M9", 417.628, 96.385],
    ["M9", 417.628, 99.385],
    ["M9", 417.628, 102.385],
    ["M9", 417.628, 105.385],
    ["M9", 413.628, 93.385],
    ["M9", 413.628, 96.385],
    ["M9", 413.628, 99.385],
    ["M9", 413.628, 102.385],
    ["M9", 413.628, 105.385],
    ["M9", 409.628, 96.385],
    ["M9", 409.628, 99.385],
    ["M9", 409.628, 102.385],
    ["M9", 471.628, 46.385],
    ["M9", 471.628, 49.385],
    ["M9", 471.628, 52.385],
    ["M9", 467.628, 43.385],
    ["M9", 467.628, 46.385],
    ["M9", 467.628, 49.385],
    ["M9", 467.628, 52.385],
    ["M9", 467.628, 55.385],
    ["M9", 463.628, 43.385],
    ["M9", 463.628, 46.385],
    ["M9", 463.628, 49.385],
    ["M9", 463.628, 52.385],
    ["M9", 463.628, 55.385],
    ["M9", 459.628, 46.385],
    ["M9", 459.628, 49.385],
    ["M9", 459.628, 52.385],
    ["M9", 471.628, 96.385],
    ["M9", 471.628, 99.385],
    ["M9", 471.628, 102.385],
    ["M9", 467.628, 93.385],
    ["M9", 467.628, 96.385],
    ["M9", 467.628, 99.385],
    ["M9", 467.628, 102.385],
    ["M9", 467.628, 105.385],
    ["M9", 463.628, 93.385],
    ["M9", 463.628, 96.385],
    ["M9", 463.628, 99.385],
    ["M9", 463.628, 102.385],
    ["M9", 463.628, 105.385],
    ["M9", 459.628, 96.385],
    ["M9", 459.628, 99.385],
    ["M9", 459.628, 102.385],
    ["M9", 521.628, 46.385],
    ["M9", 521.628, 49.385],
    ["M9", 521.628, 52.385],
    ["M9", 517.628, 43.385],
    ["M9", 517.628, 46.385],
    ["M9", 517.628, 49.385],
    ["M9", 517.628, 52.385],
    ["M9", 517.628, 55.385],
    ["M9", 513.628, 43.385],
    ["M9", 513.628, 46.385],
    ["M9", 513.628, 49.385],
    ["M9", 513.628, 52.385],
    ["M9", 513.628, 55.385],
    ["M9", 509.628, 46.385],
    ["M9", 509.628, 49.385],
    ["M9", 509.628, 52.385],
    ["M9", 521.628, 96.385],
    ["M9", 521.628, 99.385],
    ["M9", 521.628, 102.385],
    ["M9", 517.628, 93.385],
    ["M9", 517.628, 96.385],
    ["M9", 517.628, 99.385],
    ["M9", 517.628, 102.385],
    ["M9", 517.628, 105.385],
    ["M9", 513.628, 93.385],
    ["M9", 513.628, 96.385],
    ["M9", 513.628, 99.385],
    ["M9", 513.628, 102.385],
    ["M9", 513.628, 105.385],
    ["M9", 509.628, 96.385],
    ["M9", 509.628, 99.385],
    ["M9", 509.628, 102.385],
    ["M9", 571.628, 46.385],
    ["M9", 571.628, 49.385],
    ["M9", 571.628, 52.385],
    ["M9", 567.628, 43.385],
    ["M9", 567.628, 46.385],
    ["M9", 567.628, 49.385],
    ["M9", 567.628, 52.385],
    ["M9", 567.628, 55.385],
    ["M9", 563.628, 43.385],
    ["M9", 563.628, 46.385],
    ["M9", 563.628, 49.385],
    ["M9", 563.628, 52.385],
    ["M9", 563.628, 55.385],
    ["M9", 559.628, 46.385],
    ["M9", 559.628, 49.385],
    ["M9", 559.628, 52.385],
    ["M9", 571.628, 96.385],
    ["M9", 571.628, 99.385],
    ["M9", 571.628, 102.385],
    ["M9", 567.628, 93.385],
    ["M9", 567.628, 96.385],
    ["M9", 567.628, 99.385],
    ["M9", 567.628, 102.385],
    ["M9", 567.628, 105.385],
    ["M9", 563.628, 93.385],
    ["M9", 563.628, 96.385],
    ["M9", 563.628, 99.385],
    ["M9", 563.628, 102.385],
    ["M9", 563.628, 105.385],
    ["M9", 559.628, 96.385],
    ["M9", 559.628, 99.385],
    ["M9", 559.628, 102.385],
]
sources.VSS = [
    ["M9", 46.628, 46.385],
    ["M9", 46.628, 49.385],
    ["M9", 46.628, 52.385],
    ["M9", 42.628, 43.385],
    ["M9", 42.628, 46.385],
    ["M9", 42.628, 49.385],
    ["M9", 42.628, 52.385],
    ["M9", 42.628, 55.385],
    ["M9", 38.628, 43.385],
    ["M9", 38.628, 46.385],
    ["M9", 38.628, 49.385],
    ["M9", 38.628, 52.385],
    ["M9", 38.628, 55.385],
    ["M9", 34.628, 46.385],
    ["M9", 34.628, 49.385],
    ["M9", 34.628, 52.385],
    ["M9", 46.628, 96.385],
    ["M9", 46.628, 99.385],
    ["M9", 46.628, 102.385],
    ["M9", 42.628, 93.385],
    ["M9", 42.628, 96.385],
    ["M9", 42.628, 99.385],
    ["M9", 42.628, 102.385],
    ["M9", 42.628, 105.385],
    ["M9", 38.628, 93.385],
    ["M9", 38.628, 96.385],
    ["M9", 38.628, 99.385],
    ["M9", 38.628, 102.385],
    ["M9", 38.628, 105.385],
    ["M9", 34.628, 96.385],
    ["M9", 34.628, 99.385],
    ["M9", 34.628, 102.385],
    ["M9", 96.628, 46.385],
    ["M9", 96.628, 49.385],
    ["M9", 96.628, 52.385],
    ["M9", 92.628, 43.385],
    ["M9", 92.628, 46.385],
    ["M9", 92.628, 49.385],
    ["M9", 92.628, 52.385],
    ["M9", 92.628, 55.385],
    ["M9", 88.628, 43.385],
    ["M9", 88.628, 46.385],
    ["M9", 88.628, 49.385],
    ["M9", 88.628, 52.385],
    ["M9", 88.628, 55.385],
    ["M9", 84.628, 46.385],
    ["M9", 84.628, 49.385],
    ["M9", 84.628, 52.385],
    ["M9", 96.628, 96.385],
    ["M9", 96.628, 99.385],
    ["M9", 96.628, 102.385],
    ["M9", 92.628, 93.385],
    ["M9", 92.628, 96.385],
    ["M9", 92.628, 99.385],
    ["M9", 92.628, 102.385],
    ["M9", 92.628, 105.385],
    ["M9", 88.628, 93.385],
    ["M9", 88.628, 96.385],
    ["M9", 88.628, 99.385],
    ["M9", 88.628, 102.385],
    ["M9", 88.628, 105.385],
    ["M9", 84.628, 96.385],
    ["M9", 84.628, 99.385],
    ["M9", 84.628, 102.385],
    ["M9", 146.628, 46.385],
    ["M9", 146.628, 49.385],
    ["M9", 146.628, 52.385],
    ["M9", 142.628, 43.385],
    ["M9", 142.628, 46.385],
    ["M9", 142.628, 49.385],
    ["M9", 142.628, 52.385],
    ["M9", 142.628, 55.385],
    ["M9", 138.628, 43.385],
    ["M9", 138.628, 46.385],
    ["M9", 138.628, 49.385],
    ["M9", 138.628, 52.385],
    ["M9", 138.628, 55.385],
    ["M9", 134.628, 46.385],
    ["M9", 134.628, 49.385],
    ["M9", 134.628, 52.385],
    ["M9", 146.628, 96.385],
    ["M9", 146.628, 99.385],
    ["M9", 146.628, 102.385],
    ["M9", 142.628, 93.385],
    ["M9", 142.628, 96.385],
    ["M9", 142.628, 99.385],
    ["M9", 142.628, 102.385],
    ["M9", 142.628, 105.385],
    ["M9", 138.628, 93.385],
    ["M9", 138.628, 96.385],
    ["M9", 138.628, 99.385],
    ["M9", 138.628, 102.385],
    ["M9", 138.628, 105.385],
    ["M9", 134.628, 96.385],
    ["M9", 134.628, 99.385],
    ["M9", 134.628, 102.385],
    ["M9", 196.628, 46.385],
    ["M9", 196.628, 49.385],
    ["M9", 196.628, 52.385],
    ["M9", 192.628, 43.385],
    ["M9", 192.628, 46.385],
    ["M9", 192.628, 49.385],
    ["M9", 192.628, 52.385],
    ["M9", 192.628, 55.385],
    ["M9", 188.628, 43.385],
    ["M9", 188.628, 46.385],
    ["M9", 188.628, 49.385],
    ["M9", 188.628, 52.385],
    ["M9", 188.628, 55.385],
    ["M9", 184.628, 46.385],
    ["M9", 184.628, 49.385],
    ["M9", 184.628, 52.385],
    ["M9", 196.628, 96.385],
    ["M9", 196.628, 99.385],
    ["M9", 196.628, 102.385],
    ["M9", 192.628, 93.385],
    ["M9", 192.628, 96.385],
    ["M9", 192.628, 99.385],
    ["M9", 192.628, 102.385],
    ["M9", 192.628, 105.385],
    ["M9", 188.628, 93.385],
    ["M9", 188.628, 96.385],
    ["M9", 188.628, 99.385],
    ["M9", 188.628, 102.385],
    ["M9", 188.628, 105.385],
    ["M9", 184.628, 96.385],
    ["M9", 184.628, 99.385],
    ["M9", 184.628, 102.385],
    ["M9", 246.628, 46.385],
    ["M9", 246.628, 49.385],
    ["M9", 246.628, 52.385],
    ["M9", 242.628, 43.385],
    ["M9", 242.628, 46.385],
    ["M9", 242.628, 49.385],
    ["M9", 242.628, 52.385],
    ["M9", 242.628, 55.385],
    ["M9", 238.628, 43.385],
    ["M9", 238.628, 46.385],
    ["M9", 238.628, 49.385],
    ["M9", 238.628, 52.385],
    ["M9", 238.628, 55.385],
    ["M9", 234.628, 46.385],
    ["M9", 234.628, 49.385],
    ["M9", 234.628, 52.385],
    ["M9", 246.628, 96.385],
    ["M9", 246.628, 99.385],
    ["M9", 246.628, 102.385],
    ["M9", 242.628, 93.385],
    ["M9", 242.628, 96.385],
    ["M9", 242.628, 99.385],
    ["M9", 242.628, 102.385],
    ["M9", 242.628, 105.385],
    ["M9", 238.628, 93.385],
    ["M9", 238.628, 96.385],
    ["M9", 238.628, 99.385],
    ["M9", 238.628, 102.385],
    ["M9", 238.628, 105.385],
    ["M9", 234.628, 96.385],
    ["M9", 234.628, 99.385],
    ["M9", 234.628, 102.385],
    ["M9", 296.628, 46.385],
    ["M9", 296.628, 49.385],
    ["M9", 296.628, 52.385],
    ["M9", 292.628, 43.385],
    ["M9", 292.628, 46.385],
    ["M9", 292.628, 49.385],
    ["M9", 292.628, 52.385],
    ["M9", 292.628, 55.385],
    ["M9", 288.628, 43.385],
    ["M9", 288.628, 46.385],
    ["M9", 288.628, 49.385],
    ["M9", 288.628, 52.385],
    ["M9", 288.628, 55.385],
    ["M9", 284.628, 46.385],
    ["M9", 284.628, 49.385],
    ["M9", 284.628, 52.385],
    ["M9", 296.628, 96.385],
    ["M9", 296.628, 99.385],
    ["M9", 296.628, 102.385],
    ["M9", 292.628, 93.385],
    ["M9", 292.628, 96.385],
    ["M9", 292.628, 99.385],
    ["M9", 292.628, 102.385],
    ["M9", 292.628, 105.385],
    ["M9", 288.628, 93.385],
    ["M9", 288.628, 96.385],
    ["M9", 288.628, 99.385],
    ["M9", 288.628, 102.385],
    ["M9", 288.628, 105.385],
    ["M9", 284.628, 96.385],
    ["M9", 284.628, 99.385],
    ["M9", 284.628, 102.385],
    ["M9", 346.628, 46.385],
    ["M9", 346.628, 49.385],
    ["M9", 346.628, 52.385],
    ["M9", 342.628, 43.385],
    ["M9", 342.628, 46.385],
    ["M9", 342.628, 49.385],
    ["M9", 342.628, 52.385],
    ["M9", 342.628, 55.385],
    ["M9", 338.628, 43.385],
    ["M9", 338.628, 46.385],
    ["M9", 338.628, 49.385],
    ["M9", 338.628, 52.385],
    ["M9", 338.628, 55.385],
    ["M9", 334.628, 46.385],
    ["M9", 334.628, 49.385],
    ["M9", 334.628, 52.385],
    ["M9", 346.628, 96.385],
    ["M9", 346.628, 99.385],
    ["M9", 346.628, 102.385],
    ["M9", 342.628, 93.385],
    ["M9", 342.628, 96.385],
    ["M9", 342.628, 99.385],
    ["M9", 342.628, 102.385],
    ["M9", 342.628, 105.385],
    ["M9", 338.628, 93.385],
    ["M9", 338.628, 96.385],
    ["M9", 338.628, 99.385],
    ["M9", 338.628, 102.385],
    ["M9", 338.628, 105.385],
    ["M9", 334.628, 96.385],
    ["M9", 334.628, 99.385],
    ["M9", 334.628, 102.385],
    ["M9", 396.628, 46.385],
    ["M9", 396.628, 49.385],
    ["M9", 396.628, 52.385],
    ["M9", 392.628, 43.385],
    ["M9", 392.628, 46.385],
    ["M9", 392.628, 49.385],
    ["M9", 392.628, 52.385],
    ["M9", 392.628, 55.385],
    ["M9", 388.628, 43.385],
    ["M9", 388.628, 46.385],
    ["M9", 388.628, 49.385],
    ["M9", 388.628, 52.385],
    ["M9", 388.628, 55.385],
    ["M9", 384.628, 46.385],
    ["M9", 384.628, 49.385],
    ["M9", 384.628, 52.385],
    ["M9", 396.628, 96.385],
    ["M9", 396.628, 99.385],
    ["M9", 396.628, 102.385],
    ["M9", 392.628, 93.385],
    ["M9", 392.628, 96.385],
    ["M9", 392.628, 99.385],
    ["M9", 392.628, 102.385],
    ["M9", 392.628, 105.385],
    ["M9", 388.628, 93.385],
    ["M9", 388.628, 96.385],
    ["M9", 388.628, 99.385],
    ["M9", 388.628, 102.385],
    ["M9", 388.628, 105.385],
    ["M9", 384.628, 96.385],
    ["M9", 384.628, 99.385],
    ["M9", 384.628, 102.385],
    ["M9", 446.628, 46.385],
    ["M9", 446.628, 49.385],
    ["M9", 446.628, 52.385],
    ["M9", 442.628, 43.385],
    ["M9", 442.628, 46.385],
    ["M9", 442.628, 49.385],
    ["M9", 442.628, 52.385],
    ["M9", 442.628, 55.385],
    ["M9", 438.628, 43.385],
    ["M9", 438.628, 46.385],
    ["M9", 438.628, 49.385],
    ["M9", 438.628, 52.385],
    ["M9", 438.628, 55.385],
    ["M9", 434.628, 46.385],
    ["M9", 434.628, 49.385],
    ["M9", 434.628, 52.385],
    ["M9", 446.628, 96.385],
    ["M9", 446.628, 99.385],
    ["M9", 446.628, 102.385],
    ["M9", 442.628, 93.385],
    ["M9", 442.628, 96.385],
    ["M9", 442.628, 99.385],
    ["M9", 442.628, 102.385],
    ["M9", 442.628, 105.385],
    ["M9", 438.628, 93.385],
    ["M9", 438.628, 96.385],
    ["M9", 438.628, 99.385],
    ["M9", 438.628, 102.385],
    ["M9", 438.628, 105.385],
    ["M9", 434.628, 96.385],
    ["M9", 434.628, 99.385],
    ["M9", 434.628, 102.385],
    ["M9", 496.628, 46.385],
    ["M9", 496.628, 49.385],
    ["M9", 496.628, 52.385],
    ["M9", 492.628, 43.385],
    ["M9", 492.628, 46.385],
    ["M9", 492.628, 49.385],
    ["M9", 492.628, 52.385],
    ["M9", 492.628, 55.385],
    ["M9", 488.628, 43.385],
    ["M9", 488.628, 46.385],
    ["M9", 488.628, 49.385],
    ["M9", 488.628, 52.385],
    ["M9", 488.628, 55.385],
    ["M9", 484.628, 46.385],
    ["M9", 484.628, 49.385],
    ["M9", 484.628, 52.385],
    ["M9", 496.628, 96.385],
    ["M9", 496.628, 99.385],
    ["M9", 496.628, 102.385],
    ["M9", 492.628, 93.385],
    ["M9", 492.628, 96.385],
    ["M9", 492.628, 99.385],
    ["M9", 492.628, 102.385],
    ["M9", 492.628, 105.385],
    ["M9", 488.628, 93.385],
    ["M9", 488.628, 96.385],
    ["M9", 488.628, 99.385],
    ["M9", 488.628, 102.385],
    ["M9", 488.628, 105.385],
    ["M9", 484.628, 96.385],
    ["M9", 484.628, 99.385],
    ["M9", 484.628, 102.385],
    ["M9", 546.628, 46.385],
    ["M9", 546.628, 49.385],
    ["M9", 546.628, 52.385],
    ["M9", 542.628, 43.385],
    ["M9", 542.628, 46.385],
    ["M9", 542.628, 49.385],
    ["M9", 542.628, 52.385],
    ["M9", 542.628, 55.385],
    ["M9", 538.628, 43.385],
    ["M9", 538.628, 46.385],
    ["M9", 538.628, 49.385],
    ["M9", 538.628, 52.385],
    ["M9", 538.628, 55.385],
    ["M9", 534.628, 46.385],
    ["M9", 534.628, 49.385],
    ["M9", 534.628, 52.385],
    ["M9", 546.628, 96.385],
    ["M9", 546.628, 99.385],
    ["M9", 546.628, 102.385],
    ["M9", 542.628, 93.385],
    ["M9", 542.628, 96.385],
    ["M9", 542.628, 99.385],
    ["M9", 542.628, 102.385],
    ["M9", 542.628, 105.385],
    ["M9", 538.628, 93.385],
    ["M9", 538.628, 96.385],
    ["M9", 538.628, 99.385],
    ["M9", 538.628, 102.385],
    ["M9", 538.628, 105.385],
    ["M9", 534.628, 96.385],
    ["M9", 534.628, 99.385],
    ["M9", 534.628, 102.385],
]
