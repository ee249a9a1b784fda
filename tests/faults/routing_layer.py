# deliberate test bug: a copy of the flow settings that routes signals up to M8
import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
changed, count = re.subn(r"^(export\s+MAX_ROUTING_LAYER\s*\??=\s*)\S+", r"\1M8", text, flags=re.M)
if count != 1:
    sys.exit(f"{source}: {count} MAX_ROUTING_LAYER settings, not one")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(changed)
print(f"{target}: MAX_ROUTING_LAYER M8")
