ID_BASE = 0x43465230
BRIDGE = 0x0004
ID = 0x0000

BRIDGE_READY = 1 << 0
BRIDGE_ERROR = 1 << 1

BRANCH_BASE = 0x0100
BRANCH_STRIDE = 0x100
CTRL = 0x00
GAIN = 0x04
SET = 0x08
COMMIT = 0x0C
DELAY = 0x10
STATUS = 0x14
SNAP = 0x18

COEF_BASE = 0x1000
SNAP_BASE = 0x2000
SNAP_STRIDE = 0x1000


def branch_register(branch, offset):
    return BRANCH_BASE + BRANCH_STRIDE * branch + offset


def coef_address(set_number, word):
    return COEF_BASE + 32 * set_number + 4 * word


def snap_address(branch, index, high=False):
    return SNAP_BASE + SNAP_STRIDE * branch + 8 * index + 4 * int(high)


def decode(address):
    """Return (kind, branch, index) for a byte address, or ('unmapped', None, None)."""
    address &= 0x3FFC
    if address == ID:
        return "id", None, None
    if address == BRIDGE:
        return "bridge", None, None
    if BRANCH_BASE <= address < BRANCH_BASE + 2 * BRANCH_STRIDE:
        branch, offset = divmod(address - BRANCH_BASE, BRANCH_STRIDE)
        names = {CTRL: "ctrl", GAIN: "gain", SET: "set", COMMIT: "commit",
                 DELAY: "delay", STATUS: "status", SNAP: "snap"}
        if offset in names:
            return names[offset], branch, None
    if COEF_BASE <= address < COEF_BASE + 16 * 32:
        return "coef", None, (address - COEF_BASE) // 4
    if SNAP_BASE <= address < SNAP_BASE + 2 * SNAP_STRIDE:
        branch, offset = divmod(address - SNAP_BASE, SNAP_STRIDE)
        return ("snaphi" if offset & 4 else "snaplo"), branch, offset // 8
    return "unmapped", None, None


def is_local(address):
    return (address & 0x3FFC) in (ID, BRIDGE)
