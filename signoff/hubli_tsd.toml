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

# inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are 32 bits and word aligned, so the two low address bits select nothing, and the protection attributes are ignored (interface, APB register map)"

[[allow]]
what = "unread_input"
names = ["res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "bits 127 to 120 are reserved and zero in every beat format of the residual stream (specification, streams)"

# reset pins: each passes its own three-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, synchronized on both edges by three flops in their own clock"

# In scan shift test_mode hands both reset pins past their synchronizers to every flop's reset logic. The tester
# holds them steady while it shifts, and the shift mode times them as inputs of the 10 ns shift clocks.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan shift the reset pins bypass their synchronizers and act as data that the tester holds steady, timed as inputs at the shift period"

# single-bit flags between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.ack_q", "u_regs.commit_q", "u_regs.clear_q", "u_regs.core_up_q", "u_regs.exercise_q", "u_regs.status_q", "u_regs.fail_q", "u_regs.u_sync_core_up.stage2_q"]
reason = "request and acknowledge of the access handshake, the commit bit and the frame start's request to clear it, the core's reset state, the memory exercise bit, and the core status and memory-test flags, each a single register bit through a two-flop synchronizer"

# words held still while a handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.op_bist_q", "u_regs.op_write_q", "u_regs.op_word_q", "u_regs.op_slice_q", "u_regs.staging_q"]
reason = "the APB side loads the operation and the staging word before it raises the request and holds them until the acknowledge falls; the core side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.step_q", "u_regs.mul_q", "u_regs.rd_q"]
reason = "segment writes are refused while the commit bit is set, and the core side copies the shadows only after it has seen the synchronized commit bit high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error_q", "u_regs.read_hold_q"]
reason = "the core side sets the access result before it raises the acknowledge and keeps it until the request falls; the APB side reads it on the synchronized acknowledge"

# Power-virus activity from the workload run's steady window. Supply feed points on the M9 straps under each
# bump's landing, as flow/bumps.py finds them on the floorplan of the frozen RTL (runs/006).
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [
    ["M9", 28.405, 48.005],
    ["M9", 28.405, 51.005],
    ["M9", 28.405, 54.005],
    ["M9", 24.405, 45.005],
    ["M9", 24.405, 48.005],
    ["M9", 24.405, 51.005],
    ["M9", 24.405, 54.005],
    ["M9", 24.405, 57.005],
    ["M9", 20.405, 45.005],
    ["M9", 20.405, 48.005],
    ["M9", 20.405, 51.005],
    ["M9", 20.405, 54.005],
    ["M9", 20.405, 57.005],
    ["M9", 16.405, 48.005],
    ["M9", 16.405, 51.005],
    ["M9", 16.405, 54.005],
    ["M9", 28.405, 98.005],
    ["M9", 28.405, 101.005],
    ["M9", 28.405, 104.005],
    ["M9", 24.405, 95.005],
    ["M9", 24.405, 98.005],
    ["M9", 24.405, 101.005],
    ["M9", 24.405, 104.005],
    ["M9", 24.405, 107.005],
    ["M9", 20.405, 95.005],
    ["M9", 20.405, 98.005],
    ["M9", 20.405, 101.005],
    ["M9", 20.405, 104.005],
    ["M9", 20.405, 107.005],
    ["M9", 16.405, 98.005],
    ["M9", 16.405, 101.005],
    ["M9", 16.405, 104.005],
    ["M9", 78.405, 48.005],
    ["M9", 78.405, 51.005],
    ["M9", 78.405, 54.005],
    ["M9", 74.405, 45.005],
    ["M9", 74.405, 48.005],
    ["M9", 74.405, 51.005],
    ["M9", 74.405, 54.005],
    ["M9", 74.405, 57.005],
    ["M9", 70.405, 45.005],
    ["M9", 70.405, 48.005],
    ["M9", 70.405, 51.005],
    ["M9", 70.405, 54.005],
    ["M9", 70.405, 57.005],
    ["M9", 66.405, 48.005],
    ["M9", 66.405, 51.005],
    ["M9", 66.405, 54.005],
    ["M9", 78.405, 98.005],
    ["M9", 78.405, 101.005],
    ["M9", 78.405, 104.005],
    ["M9", 74.405, 95.005],
    ["M9", 74.405, 98.005],
    ["M9", 74.405, 101.005],
    ["M9", 74.405, 104.005],
    ["M9", 74.405, 107.005],
    ["M9", 70.405, 95.005],
    ["M9", 70.405, 98.005],
    ["M9", 70.405, 101.005],
    ["M9", 70.405, 104.005],
    ["M9", 70.405, 107.005],
    ["M9", 66.405, 98.005],
    ["M9", 66.405, 101.005],
    ["M9", 66.405, 104.005],
    ["M9", 128.405, 48.005],
    ["M9", 128.405, 51.005],
    ["M9", 128.405, 54.005],
    ["M9", 124.405, 45.005],
    ["M9", 124.405, 48.005],
    ["M9", 124.405, 51.005],
    ["M9", 124.405, 54.005],
    ["M9", 124.405, 57.005],
    ["M9", 120.405, 45.005],
    ["M9", 120.405, 48.005],
    ["M9", 120.405, 51.005],
    ["M9", 120.405, 54.005],
    ["M9", 120.405, 57.005],
    ["M9", 116.405, 48.005],
    ["M9", 116.405, 51.005],
    ["M9", 116.405, 54.005],
    ["M9", 128.405, 98.005],
    ["M9", 128.405, 101.005],
    ["M9", 128.405, 104.005],
    ["M9", 124.405, 95.005],
    ["M9", 124.405, 98.005],
    ["M9", 124.405, 101.005],
    ["M9", 124.405, 104.005],
    ["M9", 124.405, 107.005],
    ["M9", 120.405, 95.005],
    ["M9", 120.405, 98.005],
    ["M9", 120.405, 101.005],
    ["M9", 120.405, 104.005],
    ["M9", 120.405, 107.005],
    ["M9", 116.405, 98.005],
    ["M9", 116.405, 101.005],
    ["M9", 116.405, 104.005],
    ["M9", 178.405, 48.005],
    ["M9", 178.405, 51.005],
    ["M9", 178.405, 54.005],
    ["M9", 174.405, 45.005],
    ["M9", 174.405, 48.005],
    ["M9", 174.405, 51.005],
    ["M9", 174.405, 54.005],
    ["M9", 174.405, 57.005],
    ["M9", 170.405, 45.005],
    ["M9", 170.405, 48.005],
    ["M9", 170.405, 51.005],
    ["M9", 170.405, 54.005],
    ["M9", 170.405, 57.005],
    ["M9", 166.405, 48.005],
    ["M9", 166.405, 51.005],
    ["M9", 166.405, 54.005],
    ["M9", 178.405, 98.005],
    ["M9", 178.405, 101.005],
    ["M9", 178.405, 104.005],
    ["M9", 174.405, 95.005],
    ["M9", 174.405, 98.005],
    ["M9", 174.405, 101.005],
    ["M9", 174.405, 104.005],
    ["M9", 174.405, 107.005],
    ["M9", 170.405, 95.005],
    ["M9", 170.405, 98.005],
    ["M9", 170.405, 101.005],
    ["M9", 170.405, 104.005],
    ["M9", 170.405, 107.005],
    ["M9", 166.405, 98.005],
    ["M9", 166.405, 101.005],
    ["M9", 166.405, 104.005],
    ["M9", 228.405, 48.005],
    ["M9", 228.405, 51.005],
    ["M9", 228.405, 54.005],
    ["M9", 224.405, 45.005],
    ["M9", 224.405, 48.005],
    ["M9", 224.405, 51.005],
    ["M9", 224.405, 54.005],
    ["M9", 224.405, 57.005],
    ["M9", 220.405, 45.005],
    ["M9", 220.405, 48.005],
    ["M9", 220.405, 51.005],
    ["M9", 220.405, 54.005],
    ["M9", 220.405, 57.005],
    ["M9", 216.405, 48.005],
    ["M9", 216.405, 51.005],
    ["M9", 216.405, 54.005],
    ["M9", 228.405, 98.005],
    ["M9", 228.405, 101.005],
    ["M9", 228.405, 104.005],
    ["M9", 224.405, 95.005],
    ["M9", 224.405, 98.005],
    ["M9", 224.405, 101.005],
    ["M9", 224.405, 104.005],
    ["M9", 224.405, 107.005],
    ["M9", 220.405, 95.005],
    ["M9", 220.405, 98.005],
    ["M9", 220.405, 101.005],
    ["M9", 220.405, 104.005],
    ["M9", 220.405, 107.005],
    ["M9", 216.405, 98.005],
    ["M9", 216.405, 101.005],
    ["M9", 216.405, 104.005],
    ["M9", 278.405, 48.005],
    ["M9", 278.405, 51.005],
    ["M9", 278.405, 54.005],
    ["M9", 274.405, 45.005],
    ["M9", 274.405, 48.005],
    ["M9", 274.405, 51.005],
    ["M9", 274.405, 54.005],
    ["M9", 274.405, 57.005],
    ["M9", 270.405, 45.005],
    ["M9", 270.405, 48.005],
    ["M9", 270.405, 51.005],
    ["M9", 270.405, 54.005],
    ["M9", 270.405, 57.005],
    ["M9", 266.405, 48.005],
    ["M9", 266.405, 51.005],
    ["M9", 266.405, 54.005],
    ["M9", 278.405, 98.005],
    ["M9", 278.405, 101.005],
    ["M9", 278.405, 104.005],
    ["M9", 274.405, 95.005],
    ["M9", 274.405, 98.005],
    ["M9", 274.405, 101.005],
    ["M9", 274.405, 104.005],
    ["M9", 274.405, 107.005],
    ["M9", 270.405, 95.005],
    ["M9", 270.405, 98.005],
    ["M9", 270.405, 101.005],
    ["M9", 270.405, 104.005],
    ["M9", 270.405, 107.005],
    ["M9", 266.405, 98.005],
    ["M9", 266.405, 101.005],
    ["M9", 266.405, 104.005],
    ["M9", 328.405, 48.005],
    ["M9", 328.405, 51.005],
    ["M9", 328.405, 54.005],
    ["M9", 324.405, 45.005],
    ["M9", 324.405, 48.005],
    ["M9", 324.405, 51.005],
    ["M9", 324.405, 54.005],
    ["M9", 324.405, 57.005],
    ["M9", 320.405, 45.005],
    ["M9", 320.405, 48.005],
    ["M9", 320.405, 51.005],
    ["M9", 320.405, 54.005],
    ["M9", 320.405, 57.005],
    ["M9", 316.405, 48.005],
    ["M9", 316.405, 51.005],
    ["M9", 316.405, 54.005],
    ["M9", 328.405, 98.005],
    ["M9", 328.405, 101.005],
    ["M9", 328.405, 104.005],
    ["M9", 324.405, 95.005],
    ["M9", 324.405, 98.005],
    ["M9", 324.405, 101.005],
    ["M9", 324.405, 104.005],
    ["M9", 324.405, 107.005],
    ["M9", 320.405, 95.005],
    ["M9", 320.405, 98.005],
    ["M9", 320.405, 101.005],
    ["M9", 320.405, 104.005],
    ["M9", 320.405, 107.005],
    ["M9", 316.405, 98.005],
    ["M9", 316.405, 101.005],
    ["M9", 316.405, 104.005],
    ["M9", 378.405, 48.005],
    ["M9", 378.405, 51.005],
    ["M9", 378.405, 54.005],
    ["M9", 374.405, 45.005],
    ["M9", 374.405, 48.005],
    ["M9", 374.405, 51.005],
    ["M9", 374.405, 54.005],
    ["M9", 374.405, 57.005],
    ["M9", 370.405, 45.005],
    ["M9", 370.405, 48.005],
    ["M9", 370.405, 51.005],
    ["M9", 370.405, 54.005],
    ["M9", 370.405, 57.005],
    ["M9", 366.405, 48.005],
    ["M9", 366.405, 51.005],
    ["M9", 366.405, 54.005],
    ["M9", 378.405, 98.005],
    ["M9", 378.405, 101.005],
    ["M9", 378.405, 104.005],
    ["M9", 374.405, 95.005],
    ["M9", 374.405, 98.005],
    ["M9", 374.405, 101.005],
    ["M9", 374.405, 104.005],
    ["M9", 374.405, 107.005],
    ["M9", 370.405, 95.005],
    ["M9", 370.405, 98.005],
    ["M9", 370.405, 101.005],
    ["M9", 370.405, 104.005],
    ["M9", 370.405, 107.005],
    ["M9", 366.405, 98.005],
    ["M9", 366.405, 101.005],
    ["M9", 366.405, 104.005],
    ["M9", 428.405, 48.005],
    ["M9", 428.405, 51.005],
    ["M9", 428.405, 54.005],
    ["M9", 424.405, 45.005],
    ["M9", 424.405, 48.005],
    ["M9", 424.405, 51.005],
    ["M9", 424.405, 54.005],
    ["M9", 424.405, 57.005],
    ["M9", 420.405, 45.005],
    ["M9", 420.405, 48.005],
    ["M9", 420.405, 51.005],
    ["M9", 420.405, 54.005],
    ["M9", 420.405, 57.005],
    ["M9", 416.405, 48.005],
    ["M9", 416.405, 51.005],
    ["M9", 416.405, 54.005],
    ["M9", 428.405, 98.005],
    ["M9", 428.405, 101.005],
    ["M9", 428.405, 104.005],
    ["M9", 424.405, 95.005],
    ["M9", 424.405, 98.005],
    ["M9", 424.405, 101.005],
    ["M9", 424.405, 104.005],
    ["M9", 424.405, 107.005],
    ["M9", 420.405, 95.005],
    ["M9", 420.405, 98.005],
    ["M9", 420.405, 101.005],
    ["M9", 420.405, 104.005],
    ["M9", 420.405, 107.005],
    ["M9", 416.405, 98.005],
    ["M9", 416.405, 101.005],
    ["M9", 416.405, 104.005],
    ["M9", 478.405, 48.005],
    ["M9", 478.405, 51.005],
    ["M9", 478.405, 54.005],
    ["M9", 474.405, 45.005],
    ["M9", 474.405, 48.005],
    ["M9", 474.405, 51.005],
    ["M9", 474.405, 54.005],
    ["M9", 474.405, 57.005],
    ["M9", 470.405, 45.005],
    ["M9", 470.405, 48.005],
    ["M9", 470.405, 51.005],
    ["M9", 470.405, 54.005],
    ["M9", 470.405, 57.005],
    ["M9", 466.405, 48.005],
    ["M9", 466.405, 51.005],
    ["M9", 466.405, 54.005],
    ["M9", 478.405, 98.005],
    ["M9", 478.405, 101.005],
    ["M9", 478.405, 104.005],
    ["M9", 474.405, 95.005],
    ["M9", 474.405, 98.005],
    ["M9", 474.405, 101.005],
    ["M9", 474.405, 104.005],
    ["M9", 474.405, 107.005],
    ["M9", 470.405, 95.005],
    ["M9", 470.405, 98.005],
    ["M9", 470.405, 101.005],
    ["M9", 470.405, 104.005],
    ["M9", 470.405, 107.005],
    ["M9", 466.405, 98.005],
    ["M9", 466.405, 101.005],
    ["M9", 466.405, 104.005],
    ["M9", 528.405, 48.005],
    ["M9", 528.405, 51.005],
    ["M9", 528.405, 54.005],
    ["M9", 524.405, 45.005],
    ["M9", 524.405, 48.005],
    ["M9", 524.405, 51.005],
    ["M9", 524.405, 54.005],
    ["M9", 524.405, 57.005],
    ["M9", 520.405, 45.005],
    ["M9", 520.405, 48.005],
    ["M9", 520.405, 51.005],
    ["M9", 520.405, 54.005],
    ["M9", 520.405, 57.005],
    ["M9", 516.405, 48.005],
    ["M9", 516.405, 51.005],
    ["M9", 516.405, 54.005],
    ["M9", 528.405, 98.005],
    ["M9", 528.405, 101.005],
    ["M9", 528.405, 104.005],
    ["M9", 524.405, 95.005],
    ["M9", 524.405, 98.005],
    ["M9", 524.405, 101.005],
    ["M9", 524.405, 104.005],
    ["M9", 524.405, 107.005],
    ["M9", 520.405, 95.005],
    ["M9", 520.405, 98.005],
    ["M9", 520.405, 101.005],
    ["M9", 520.405, 104.005],
    ["M9", 520.405, 107.005],
    ["M9", 516.405, 98.005],
    ["M9", 516.405, 101.005],
    ["M9", 516.405, 104.005],
    ["M9", 578.405, 48.005],
    ["M9", 578.405, 51.005],
    ["M9", 578.405, 54.005],
    ["M9", 574.405, 45.005],
    ["M9", 574.405, 48.005],
    ["M9", 574.405, 51.005],
    ["M9", 574.405, 54.005],
    ["M9", 574.405, 57.005],
    ["M9", 570.405, 45.005],
    ["M9", 570.405, 48.005],
    ["M9", 570.405, 51.005],
    ["M9", 570.405, 54.005],
    ["M9", 570.405, 57.005],
    ["M9", 566.405, 48.005],
    ["M9", 566.405, 51.005],
    ["M9", 566.405, 54.005],
    ["M9", 578.405, 98.005],
    ["M9", 578.405, 101.005],
    ["M9", 578.405, 104.005],
    ["M9", 574.405, 95.005],
    ["M9", 574.405, 98.005],
    ["M9", 574.405, 101.005],
    ["M9", 574.405, 104.005],
    ["M9", 574.405, 107.005],
    ["M9", 570.405, 95.005],
    ["M9", 570.405, 98.005],
    ["M9", 570.405, 101.005],
    ["M9", 570.405, 104.005],
    ["M9", 570.405, 107.005],
    ["M9", 566.405, 98.005],
    ["M9", 566.405, 101.005],
    ["M9", 566.405, 104.005],
]
sources.VSS = [
    ["M9", 53.405, 48.005],
    ["M9", 53.405, 51.005],
    ["M9", 53.405, 54.005],
    ["M9", 49.405, 45.005],
    ["M9", 49.405, 48.005],
    ["M9", 49.405, 51.005],
    ["M9", 49.405, 54.005],
    ["M9", 49.405, 57.005],
    ["M9", 45.405, 45.005],
    ["M9", 45.405, 48.005],
    ["M9", 45.405, 51.005],
    ["M9", 45.405, 54.005],
    ["M9", 45.405, 57.005],
    ["M9", 41.405, 48.005],
    ["M9", 41.405, 51.005],
    ["M9", 41.405, 54.005],
    ["M9", 53.405, 98.005],
    ["M9", 53.405, 101.005],
    ["M9", 53.405, 104.005],
    ["M9", 49.405, 95.005],
    ["M9", 49.405, 98.005],
    ["M9", 49.405, 101.005],
    ["M9", 49.405, 104.005],
    ["M9", 49.405, 107.005],
    ["M9", 45.405, 95.005],
    ["M9", 45.405, 98.005],
    ["M9", 45.405, 101.005],
    ["M9", 45.405, 104.005],
    ["M9", 45.405, 107.005],
    ["M9", 41.405, 98.005],
    ["M9", 41.405, 101.005],
    ["M9", 41.405, 104.005],
    ["M9", 103.405, 48.005],
    ["M9", 103.405, 51.005],
    ["M9", 103.405, 54.005],
    ["M9", 99.405, 45.005],
    ["M9", 99.405, 48.005],
    ["M9", 99.405, 51.005],
    ["M9", 99.405, 54.005],
    ["M9", 99.405, 57.005],
    ["M9", 95.405, 45.005],
    ["M9", 95.405, 48.005],
    ["M9", 95.405, 51.005],
    ["M9", 95.405, 54.005],
    ["M9", 95.405, 57.005],
    ["M9", 91.405, 48.005],
    ["M9", 91.405, 51.005],
    ["M9", 91.405, 54.005],
    ["M9", 103.405, 98.005],
    ["M9", 103.405, 101.005],
    ["M9", 103.405, 104.005],
    ["M9", 99.405, 95.005],
    ["M9", 99.405, 98.005],
    ["M9", 99.405, 101.005],
    ["M9", 99.405, 104.005],
    ["M9", 99.405, 107.005],
    ["M9", 95.405, 95.005],
    ["M9", 95.405, 98.005],
    ["M9", 95.405, 101.005],
    ["M9", 95.405, 104.005],
    ["M9", 95.405, 107.005],
    ["M9", 91.405, 98.005],
    ["M9", 91.405, 101.005],
    ["M9", 91.405, 104.005],
    ["M9", 153.405, 48.005],
    ["M9", 153.405, 51.005],
    ["M9", 153.405, 54.005],
    ["M9", 149.405, 45.005],
    ["M9", 149.405, 48.005],
    ["M9", 149.405, 51.005],
    ["M9", 149.405, 54.005],
    ["M9", 149.405, 57.005],
    ["M9", 145.405, 45.005],
    ["M9", 145.405, 48.005],
    ["M9", 145.405, 51.005],
    ["M9", 145.405, 54.005],
    ["M9", 145.405, 57.005],
    ["M9", 141.405, 48.005],
    ["M9", 141.405, 51.005],
    ["M9", 141.405, 54.005],
    ["M9", 153.405, 98.005],
    ["M9", 153.405, 101.005],
    ["M9", 153.405, 104.005],
    ["M9", 149.405, 95.005],
    ["M9", 149.405, 98.005],
    ["M9", 149.405, 101.005],
    ["M9", 149.405, 104.005],
    ["M9", 149.405, 107.005],
    ["M9", 145.405, 95.005],
    ["M9", 145.405, 98.005],
    ["M9", 145.405, 101.005],
    ["M9", 145.405, 104.005],
    ["M9", 145.405, 107.005],
    ["M9", 141.405, 98.005],
    ["M9", 141.405, 101.005],
    ["M9", 141.405, 104.005],
    ["M9", 203.405, 48.005],
    ["M9", 203.405, 51.005],
    ["M9", 203.405, 54.005],
    ["M9", 199.405, 45.005],
    ["M9", 199.405, 48.005],
    ["M9", 199.405, 51.005],
    ["M9", 199.405, 54.005],
    ["M9", 199.405, 57.005],
    ["M9", 195.405, 45.005],
    ["M9", 195.405, 48.005],
    ["M9", 195.405, 51.005],
    ["M9", 195.405, 54.005],
    ["M9", 195.405, 57.005],
    ["M9", 191.405, 48.005],
    ["M9", 191.405, 51.005],
    ["M9", 191.405, 54.005],
    ["M9", 203.405, 98.005],
    ["M9", 203.405, 101.005],
    ["M9", 203.405, 104.005],
    ["M9", 199.405, 95.005],
    ["M9", 199.405, 98.005],
    ["M9", 199.405, 101.005],
    ["M9", 199.405, 104.005],
    ["M9", 199.405, 107.005],
    ["M9", 195.405, 95.005],
    ["M9", 195.405, 98.005],
    ["M9", 195.405, 101.005],
    ["M9", 195.405, 104.005],
    ["M9", 195.405, 107.005],
    ["M9", 191.405, 98.005],
    ["M9", 191.405, 101.005],
    ["M9", 191.405, 104.005],
    ["M9", 253.405, 48.005],
    ["M9", 253.405, 51.005],
    ["M9", 253.405, 54.005],
    ["M9", 249.405, 45.005],
    ["M9", 249.405, 48.005],
    ["M9", 249.405, 51.005],
    ["M9", 249.405, 54.005],
    ["M9", 249.405, 57.005],
    ["M9", 245.405, 45.005],
    ["M9", 245.405, 48.005],
    ["M9", 245.405, 51.005],
    ["M9", 245.405, 54.005],
    ["M9", 245.405, 57.005],
    ["M9", 241.405, 48.005],
    ["M9", 241.405, 51.005],
    ["M9", 241.405, 54.005],
    ["M9", 253.405, 98.005],
    ["M9", 253.405, 101.005],
    ["M9", 253.405, 104.005],
    ["M9", 249.405, 95.005],
    ["M9", 249.405, 98.005],
    ["M9", 249.405, 101.005],
    ["M9", 249.405, 104.005],
    ["M9", 249.405, 107.005],
    ["M9", 245.405, 95.005],
    ["M9", 245.405, 98.005],
    ["M9", 245.405, 101.005],
    ["M9", 245.405, 104.005],
    ["M9", 245.405, 107.005],
    ["M9", 241.405, 98.005],
    ["M9", 241.405, 101.005],
    ["M9", 241.405, 104.005],
    ["M9", 303.405, 48.005],
    ["M9", 303.405, 51.005],
    ["M9", 303.405, 54.005],
    ["M9", 299.405, 45.005],
    ["M9", 299.405, 48.005],
    ["M9", 299.405, 51.005],
    ["M9", 299.405, 54.005],
    ["M9", 299.405, 57.005],
    ["M9", 295.405, 45.005],
    ["M9", 295.405, 48.005],
    ["M9", 295.405, 51.005],
    ["M9", 295.405, 54.005],
    ["M9", 295.405, 57.005],
    ["M9", 291.405, 48.005],
    ["M9", 291.405, 51.005],
    ["M9", 291.405, 54.005],
    ["M9", 303.405, 98.005],
    ["M9", 303.405, 101.005],
    ["M9", 303.405, 104.005],
    ["M9", 299.405, 95.005],
    ["M9", 299.405, 98.005],
    ["M9", 299.405, 101.005],
    ["M9", 299.405, 104.005],
    ["M9", 299.405, 107.005],
    ["M9", 295.405, 95.005],
    ["M9", 295.405, 98.005],
    ["M9", 295.405, 101.005],
    ["M9", 295.405, 104.005],
    ["M9", 295.405, 107.005],
    ["M9", 291.405, 98.005],
    ["M9", 291.405, 101.005],
    ["M9", 291.405, 104.005],
    ["M9", 353.405, 48.005],
    ["M9", 353.405, 51.005],
    ["M9", 353.405, 54.005],
    ["M9", 349.405, 45.005],
    ["M9", 349.405, 48.005],
    ["M9", 349.405, 51.005],
    ["M9", 349.405, 54.005],
    ["M9", 349.405, 57.005],
    ["M9", 345.405, 45.005],
    ["M9", 345.405, 48.005],
    ["M9", 345.405, 51.005],
    ["M9", 345.405, 54.005],
    ["M9", 345.405, 57.005],
    ["M9", 341.405, 48.005],
    ["M9", 341.405, 51.005],
    ["M9", 341.405, 54.005],
    ["M9", 353.405, 98.005],
    ["M9", 353.405, 101.005],
    ["M9", 353.405, 104.005],
    ["M9", 349.405, 95.005],
    ["M9", 349.405, 98.005],
    ["M9", 349.405, 101.005],
    ["M9", 349.405, 104.005],
    ["M9", 349.405, 107.005],
    ["M9", 345.405, 95.005],
    ["M9", 345.405, 98.005],
    ["M9", 345.405, 101.005],
    ["M9", 345.405, 104.005],
    ["M9", 345.405, 107.005],
    ["M9", 341.405, 98.005],
    ["M9", 341.405, 101.005],
    ["M9", 341.405, 104.005],
    ["M9", 403.405, 48.005],
    ["M9", 403.405, 51.005],
    ["M9", 403.405, 54.005],
    ["M9", 399.405, 45.005],
    ["M9", 399.405, 48.005],
    ["M9", 399.405, 51.005],
    ["M9", 399.405, 54.005],
    ["M9", 399.405, 57.005],
    ["M9", 395.405, 45.005],
    ["M9", 395.405, 48.005],
    ["M9", 395.405, 51.005],
    ["M9", 395.405, 54.005],
    ["M9", 395.405, 57.005],
    ["M9", 391.405, 48.005],
    ["M9", 391.405, 51.005],
    ["M9", 391.405, 54.005],
    ["M9", 403.405, 98.005],
    ["M9", 403.405, 101.005],
    ["M9", 403.405, 104.005],
    ["M9", 399.405, 95.005],
    ["M9", 399.405, 98.005],
    ["M9", 399.405, 101.005],
    ["M9", 399.405, 104.005],
    ["M9", 399.405, 107.005],
    ["M9", 395.405, 95.005],
    ["M9", 395.405, 98.005],
    ["M9", 395.405, 101.005],
    ["M9", 395.405, 104.005],
    ["M9", 395.405, 107.005],
    ["M9", 391.405, 98.005],
    ["M9", 391.405, 101.005],
    ["M9", 391.405, 104.005],
    ["M9", 453.405, 48.005],
    ["M9", 453.405, 51.005],
    ["M9", 453.405, 54.005],
    ["M9", 449.405, 45.005],
    ["M9", 449.405, 48.005],
    ["M9", 449.405, 51.005],
    ["M9", 449.405, 54.005],
    ["M9", 449.405, 57.005],
    ["M9", 445.405, 45.005],
    ["M9", 445.405, 48.005],
    ["M9", 445.405, 51.005],
    ["M9", 445.405, 54.005],
    ["M9", 445.405, 57.005],
    ["M9", 441.405, 48.005],
    ["M9", 441.405, 51.005],
    ["M9", 441.405, 54.005],
    ["M9", 453.405, 98.005],
    ["M9", 453.405, 101.005],
    ["M9", 453.405, 104.005],
    ["M9", 449.405, 95.005],
    ["M9", 449.405, 98.005],
    ["M9", 449.405, 101.005],
    ["M9", 449.405, 104.005],
    ["M9", 449.405, 107.005],
    ["M9", 445.405, 95.005],
    ["M9", 445.405, 98.005],
    ["M9", 445.405, 101.005],
    ["M9", 445.405, 104.005],
    ["M9", 445.405, 107.005],
    ["M9", 441.405, 98.005],
    ["M9", 441.405, 101.005],
    ["M9", 441.405, 104.005],
    ["M9", 503.405, 48.005],
    ["M9", 503.405, 51.005],
    ["M9", 503.405, 54.005],
    ["M9", 499.405, 45.005],
    ["M9", 499.405, 48.005],
    ["M9", 499.405, 51.005],
    ["M9", 499.405, 54.005],
    ["M9", 499.405, 57.005],
    ["M9", 495.405, 45.005],
    ["M9", 495.405, 48.005],
    ["M9", 495.405, 51.005],
    ["M9", 495.405, 54.005],
    ["M9", 495.405, 57.005],
    ["M9", 491.405, 48.005],
    ["M9", 491.405, 51.005],
    ["M9", 491.405, 54.005],
    ["M9", 503.405, 98.005],
    ["M9", 503.405, 101.005],
    ["M9", 503.405, 104.005],
    ["M9", 499.405, 95.005],
    ["M9", 499.405, 98.005],
    ["M9", 499.405, 101.005],
    ["M9", 499.405, 104.005],
    ["M9", 499.405, 107.005],
    ["M9", 495.405, 95.005],
    ["M9", 495.405, 98.005],
    ["M9", 495.405, 101.005],
    ["M9", 495.405, 104.005],
    ["M9", 495.405, 107.005],
    ["M9", 491.405, 98.005],
    ["M9", 491.405, 101.005],
    ["M9", 491.405, 104.005],
    ["M9", 553.405, 48.005],
    ["M9", 553.405, 51.005],
    ["M9", 553.405, 54.005],
    ["M9", 549.405, 45.005],
    ["M9", 549.405, 48.005],
    ["M9", 549.405, 51.005],
    ["M9", 549.405, 54.005],
    ["M9", 549.405, 57.005],
    ["M9", 545.405, 45.005],
    ["M9", 545.405, 48.005],
    ["M9", 545.405, 51.005],
    ["M9", 545.405, 54.005],
    ["M9", 545.405, 57.005],
    ["M9", 541.405, 48.005],
    ["M9", 541.405, 51.005],
    ["M9", 541.405, 54.005],
    ["M9", 553.405, 98.005],
    ["M9", 553.405, 101.005],
    ["M9", 553.405, 104.005],
    ["M9", 549.405, 95.005],
    ["M9", 549.405, 98.005],
    ["M9", 549.405, 101.005],
    ["M9", 549.405, 104.005],
    ["M9", 549.405, 107.005],
    ["M9", 545.405, 95.005],
    ["M9", 545.405, 98.005],
    ["M9", 545.405, 101.005],
    ["M9", 545.405, 104.005],
    ["M9", 545.405, 107.005],
    ["M9", 541.405, 98.005],
    ["M9", 541.405, 101.005],
    ["M9", 541.405, 104.005],
]
