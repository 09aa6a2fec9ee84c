# deliberate fault: a delay cell between the clock tree and the core_clk pin of slice 3
# usage: python3 tests/faults/clock_tap_delay.py [TOP_NETLIST] [TOP_SPEF]
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
source = sys.argv[1] if len(sys.argv) > 1 else "build/ddf_top/6_final.v"
spef = sys.argv[2] if len(sys.argv) > 2 else "build/ddf_top/6_final_{corner}.spef"
target = root / "build/checks/faults/tap_delay.v"
target.parent.mkdir(parents=True, exist_ok=True)

text = (root / source).read_text()
pin = re.compile(r"(\\gen_slice\[3\]\.u_slice\s+\(\s*\.core_clk\()(\\\S+ |[\w$]+)\)")
found = pin.search(text)
if not found:
    sys.exit("fault not applied: no core_clk connection of gen_slice[3].u_slice in " + source)
tree_net = found.group(2)
text = pin.sub(lambda match: match.group(1) + "fault_tap_net)", text, count=1)
delay = f"  wire fault_tap_net;\n  HB4xp67_ASAP7_75t_R fault_tap_delay (.A({tree_net}), .Y(fault_tap_net));\n"
text = text.replace("\nendmodule", "\n" + delay + "endmodule", 1)
target.write_text(text)

result = subprocess.run([sys.executable, "scripts/clock_check.py", "--top-netlist", str(target.relative_to(root)),
                         "--top-spef", spef, "--corners", "slow", "--out", "build/checks/faults/clock_tap_delay"],
                        cwd=root, capture_output=True, text=True)
print(result.stdout + result.stderr)
expected = [line for line in result.stdout.splitlines() if line.startswith("FAIL slow tap spread")]
if result.returncode != 0 and expected:
    print("fault caught: the delayed tap fails the tap spread")
    sys.exit(0)
print(f"fault missed: exit {result.returncode}")
sys.exit(1)
