# ============================================================================
# stamp.py    content hash of a stage's inputs for make
# ============================================================================

import hashlib
import sys
from pathlib import Path

# The stamp is rewritten only when the hash changes, so make re-runs a stage
# when the content of an input changed and never for a bare timestamp.
stamp, *inputs = sys.argv[1:]
digest = hashlib.sha256()
for name in inputs:
    if name.startswith("value:"):
        digest.update(name.encode())
        continue
    path = Path(name)
    if not path.is_file():
        sys.exit(f"stamp.py: {name} is missing")
    digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")

text = digest.hexdigest() + "\n"
target = Path(stamp)
if not target.is_file() or target.read_text() != text:
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
