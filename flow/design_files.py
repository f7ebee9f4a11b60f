# ============================================================================
# design_files.py    synthesis inputs from a design description
# ============================================================================

import glob
import json
import sys

path, field = sys.argv[1:3]
design = json.load(open(path))

# The behavioural clock gate is a simulation model; synthesis reads the
# wrapper around the ASAP7 ICG in its place.
replacement = {"rtl/common/clock_gate.sv": "flow/clock_gate_icg.sv"}

if field == "files":
    names = [name for pattern in design["files"] for name in sorted(glob.glob(pattern)) or [pattern]]
    print(" ".join(replacement.get(name, name) for name in names))
elif field == "period_ps":
    print(f"{design['clocks'][0]['period_ns'] * 1000:.2f}")
else:
    sys.exit(f"design_files.py: unknown field {field}")
