#!/usr/bin/env python3
# =============================================================================
# design_fields.py : fields of a design description for make
# =============================================================================

"""Usage: design_fields.py DESIGN.json files|clocks|resets"""

import json
import sys

design = json.load(open(sys.argv[1]))
field = sys.argv[2]

if field == "files":
    words = design["files"]
elif field == "clocks":
    words = [clock["port"] for clock in design["clocks"]]
elif field == "resets":
    resets = [design["reset"]] + design.get("more_resets", [])
    words = [f"{reset['port']}={0 if reset['active'] == 'low' else 1}" for reset in resets]
else:
    sys.exit(f"design_fields.py: unknown field {field}")
print(" ".join(words))
