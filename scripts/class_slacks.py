#!/usr/bin/env python3
"""Worst setup slack of each path class of the speed grade's plan, from the endpoint
table of a sign-off timing run: class_slacks.py STA_TSV"""
import re
import sys

# Classes by endpoint, as flow/report_classes.tcl groups them
CLASSES = [
    ("SCO tracker", r"^u_sco_tracker\."),
    ("vectoring CORDICs", r"^u_cordic_vector"),
    ("rotating CORDICs", r"^u_equalizer\.g_port\[\d\]\.u_rotate\."),
    ("butterfly", r"^u_fft_engine\.g_butterfly\[\d\]\.u_butterfly\."),
    ("twiddle multipliers", r"^u_fft_engine\.g_butterfly\[\d\]\.g_multiplier\[\d\]\.u_multiplier\."),
    ("block scaler", r"^u_fft_engine\.u_scaler\."),
    ("twiddle ROM", r"^u_fft_engine\.g_butterfly\[\d\]\.u_twiddle_rom\."),
    ("LMS update", r"^u_equalizer\.u_lms\."),
    ("write collect", r"^u_fft_engine\.u_write_shuffle\.bank_wdata"),
    ("into the buffers", r"^g_bank\[\d\]\.u_bank_channel\.g_macro\[\d\]\.u_sram\.u_macro/"),
    ("read staging", r"^u_fft_engine\.u_read_shuffle\.staging"),
    ("read shuffle", r"^u_fft_engine\.u_read_shuffle\.operands"),
    ("channel estimator", r"^u_chan_estimator\."),
    ("sample packer", r"^u_sample_packer\."),
    ("bin output", r"^bin_(valid|data)"),
    ("from bin_ready", r"^bin_ready$"),
    ("scan outputs", r"^scan_out"),
]

if len(sys.argv) != 2:
    sys.exit("usage: class_slacks.py STA_TSV")
worst = {}
overall = None
rows = 0
try:
    with open(sys.argv[1]) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            rows += 1
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if overall is None or slack < overall[0]:
                overall = (slack, start, end)
            for name, pattern in CLASSES:
                point = start if name == "from bin_ready" else end
                if re.search(pattern, point) and (name not in worst or slack < worst[name][0]):
                    worst[name] = (slack, start, end)
except OSError as error:
    sys.exit(f"class_slacks: cannot read {sys.argv[1]}: {error}")
if not rows:
    sys.exit(f"class_slacks: no setup slack in {sys.argv[1]}")

def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)

print(f"{'class':24} {'slack (ps)':>10}  start -> end")
print(f"{'worst':24} {overall[0] * 1000:10.1f}  {short(overall[1])} -> {short(overall[2])}")
for name, _ in CLASSES:
    if name not in worst:
        sys.exit(f"class_slacks: no endpoint of class {name}")
    slack, start, end = worst[name]
    print(f"{name:24} {slack * 1000:10.1f}  {short(start)} -> {short(end)}")
