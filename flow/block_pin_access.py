#!/usr/bin/env python3
# =============================================================================
# block_pin_access.py : open the block LEF's obstructions at edge pins
# =============================================================================
"""Cut the obstruction of the block's LEF back from its edge pins.

The block's pins also stand on M6 and M7, whose spacing to a wide shape is
0.072 um as on M4 and M5. The cut is that of the partitions' abstracts.
"""

import abstract_pin_access

abstract_pin_access.CLEARANCE.update({"M6": 0.072, "M7": 0.072})

if __name__ == "__main__":
    abstract_pin_access.main()
