import re
import subprocess
import sys
from pathlib import Path


def main(boxes_file, report_file, picture, x0_um, x1_um, width="220"):
    """Draws a strip of the layout with the global route's overflowing gcells on top."""
    x0 = int(float(x0_um) * 1000)
    x1 = int(float(x1_um) * 1000)
    strip = Path(picture).with_suffix(".boxes.txt")
    lines = []
    for line in open(boxes_file):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"congestion_picture.py: cannot read line: {line.strip()}")
        name = fields[0]
        box = [int(value) for value in fields[1:]]
        if name == "die":
            lines.append(f"die {x0} {box[1]} {x1} {box[3]}")
            continue
        if name in ("strap", "pin") or box[2] < x0 or box[0] > x1:
            continue
        lines.append(f"{name} {max(box[0], x0)} {box[1]} {min(box[2], x1)} {box[3]}")

    # OVERFLOW
    # Gcells over their capacity by five tracks or more take the clock gates' colour.
    marked = 0
    for entry in open(report_file).read().split("violation type: ")[1:]:
        overflow = re.search(r"overflow:(\d+)", entry)
        bbox = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not overflow or not bbox:
            sys.exit(f"congestion_picture.py: cannot read entry: {entry[:80]}")
        if int(overflow.group(1)) < 5:
            continue
        box = [int(float(value) * 1000) for value in bbox.groups()]
        lines.append(f"gate {box[0]} {box[1]} {box[2]} {box[3]}")
        marked += 1
    strip.write_text("\n".join(lines) + "\n")

    script = Path(__file__).with_name("layout_picture.py")
    subprocess.run([sys.executable, str(script), str(strip), picture, width], check=True)
    strip.unlink()
    print(f"{marked} gcells marked")


if __name__ == "__main__":
    if len(sys.argv) not in (6, 7):
        sys.exit("usage: congestion_picture.py BOXES CONGESTION_REPORT PNG X0_UM X1_UM [WIDTH]")
    main(*sys.argv[1:])
