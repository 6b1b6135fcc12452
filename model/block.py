from dataclasses import dataclass

from . import registers as reg
from .branch import UNITY_GAIN, Branch, Switch
from .coef import CoefRam
from .snapshot import Snapshot


@dataclass
class Staged:
    enabled: bool = False
    gain: int = UNITY_GAIN
    set_number: int = 0


class IbadanCfr:
    """Two branches, their registers and the shared coefficient RAMs, one valid sample at a time."""

    def __init__(self, taps=6):
        self.taps = taps
        self.coef_ram = CoefRam()
        self.branches = [Branch(taps) for _ in range(2)]
        self.snapshots = [Snapshot() for _ in range(2)]
        self.staged = [Staged() for _ in range(2)]
        self.dsp_ready = True
        self.error = False

    def dsp_reset(self, hold=False):
        # every RAM and the APB side keep their contents
        for branch in self.branches:
            branch.reset()
        for snapshot in self.snapshots:
            snapshot.reset()
        self.staged = [Staged() for _ in range(2)]
        self.dsp_ready = not hold

    def dsp_release(self):
        self.dsp_ready = True

    def apb_reset(self):
        self.error = False

    def step(self, inputs):
        """inputs: per branch None or (i, q, sym). Returns per branch None or Output."""
        outputs = []
        for branch, snapshot, sample in zip(self.branches, self.snapshots, inputs):
            if sample is None:
                outputs.append(None)
                continue
            i, q, sym = sample
            output = branch.step(i, q, bool(sym))
            snapshot.capture(output)
            outputs.append(output)
        return outputs

    def status(self, number):
        branch = self.branches[number]
        pending = branch.pending is not None
        # loads are taken as complete, as they are for any access that follows the commit
        return (int(pending)
                | int(pending) << 1
                | int(branch.has_set) << 2
                | int(branch.enabled) << 3
                | branch.set_number << 4
                | branch.gain << 8)

    def end_transfer(self, pslverr):
        # the flag is set at the edge that ends the transfer, so the next one reads it
        if pslverr:
            self.error = True
        return pslverr

    def write(self, address, data):
        """Returns pslverr."""
        kind, number, index = reg.decode(address)
        # cleared before the set below, which would win if a BRIDGE write could end with PSLVERR
        if kind == "bridge" and data & reg.BRIDGE_ERROR:
            self.error = False
        return self.end_transfer(self.write_register(kind, number, index, data))

    def read(self, address):
        """Returns (data, pslverr)."""
        data, pslverr = self.read_register(*reg.decode(address))
        return data, self.end_transfer(pslverr)

    def write_register(self, kind, number, index, data):
        if kind in ("id", "bridge"):
            return 0
        if kind == "unmapped" or not self.dsp_ready:
            return 1
        if kind in ("status", "snaplo", "snaphi"):
            return 0
        if kind == "coef":
            self.coef_ram.write(index // 8, index % 8, data)
            return 0

        staged = self.staged[number]
        if kind == "ctrl":
            staged.enabled = bool(data & 1)
        elif kind == "gain":
            staged.gain = data & 0xFFF
        elif kind == "set":
            staged.set_number = data & 0xF
        elif kind == "commit":
            if data & 1:
                coef = self.coef_ram.read_set(staged.set_number)
                self.branches[number].commit(
                    Switch(staged.set_number, staged.gain, staged.enabled, coef))
        elif kind == "delay":
            self.branches[number].delay = data & 0xFF
        elif kind == "snap":
            if data & 1 and not self.snapshots[number].arm(bool(data & 2)):
                return 1
        return 0

    def read_register(self, kind, number, index):
        if kind == "id":
            return reg.ID_BASE + self.taps, 0
        if kind == "bridge":
            return (reg.BRIDGE_READY if self.dsp_ready else 0) | (reg.BRIDGE_ERROR if self.error else 0), 0
        if kind == "unmapped" or not self.dsp_ready:
            return 0, 1
        if kind == "coef":
            return self.coef_ram.read(index // 8, index % 8), 0
        if kind in ("snaplo", "snaphi"):
            snapshot = self.snapshots[number]
            if snapshot.busy:
                return 0, 1
            low, high = snapshot.word(index)
            return (high if kind == "snaphi" else low), 0

        staged = self.staged[number]
        values = {
            "ctrl": lambda: int(staged.enabled),
            "gain": lambda: staged.gain,
            "set": lambda: staged.set_number,
            "commit": lambda: 0,
            "delay": lambda: self.branches[number].delay,
            "status": lambda: self.status(number),
            "snap": lambda: self.snapshots[number].status(),
        }
        return values[kind](), 0
