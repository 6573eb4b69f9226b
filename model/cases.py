# ============================================================================
# cases.py : scenes and settings of the testbench cases
# ============================================================================

from dataclasses import dataclass, field

from .constants import scale_offset
from .receiver import PingConfig, Receiver
from .scene import Echo, Scene, render


@dataclass(frozen=True)
class Target:
    bin:       int            # lag bin at ping 0
    hyp:       int            # hypothesis whose time scale the echo has
    amplitude: float          # LSB
    motion:    int = 0        # bins per ping

    def echo(self, ping):
        return Echo(4.0 * (self.bin + self.motion * ping),
                    1.0 + scale_offset(self.hyp), self.amplitude)

    def bin_at(self, ping):
        return self.bin + self.motion * ping


@dataclass
class Case:
    name:     str
    configs:  list                      # PingConfig per ping
    targets:  list = field(default_factory=list)
    fixed:    list = field(default_factory=list)   # Echo, same every ping
    ringdown: float = 0.0
    decay:    float = 100.0
    offset:   float = 0.0
    noise:    float = 0.0
    seed:     int = 1
    repeat:   bool = False              # one input for every ping

    @property
    def pings(self):
        return len(self.configs)

    def scene(self, ping):
        echoes = [t.echo(ping) for t in self.targets] + list(self.fixed)
        return Scene(echoes, ringdown=self.ringdown, ringdown_decay=self.decay,
                     offset=self.offset, noise=self.noise, seed=self.seed)

    def adc(self, ping):
        """(codes, overrange) of one ping."""
        if self.repeat:
            ping = 0
        return render(self.scene(ping), self.configs[ping].length, ping)


def _workload():
    config = PingConfig(win_len=6144, tx_en=True, mon_en=True, map_en=True)
    return Case(
        name="workload",
        configs=[config, config],
        targets=[Target(150, 1, 36.0, -2),
                 Target(470, 4, 30.0, 1),
                 Target(805, 6, 30.0, 2)],
        fixed=[Echo(4.0 * 400, 1.0, 6.0)],
        ringdown=2600.0, decay=100.0, noise=1.5, seed=11)


def _short():
    long_ping = PingConfig(win_len=6144, tx_en=True, mon_en=True, map_en=True)
    short_ping = PingConfig(win_len=2048, tx_en=True, mon_en=True, map_en=True)
    return Case(
        name="short",
        configs=[long_ping, short_ping],
        targets=[Target(1000, 2, 60.0, 0),
                 Target(120, 5, 30.0, 1)],
        ringdown=1200.0, decay=80.0, noise=1.5, seed=23)


def _reflect():
    config = PingConfig(win_len=16, tpl_shift=7, tx_en=False, mon_en=True,
                        map_en=False)
    return Case(name="reflect", configs=[config] * 700, offset=10.0, repeat=True)


CASES = {"workload": _workload, "short": _short, "reflect": _reflect}


def make(name):
    return CASES[name]()


def run(case, lanes, steps=None, keep=None, faults=None):
    """Run every ping of a case from reset; keep selects which results stay.

    faults maps a ping number to the fault overrides of Receiver.ping.
    """
    receiver = Receiver(lanes) if steps is None else Receiver(lanes, steps)
    faults = faults or {}
    results = {}
    for ping, config in enumerate(case.configs):
        codes, overrange = case.adc(ping)
        result = receiver.ping(config, codes, overrange, faults.get(ping))
        if keep is None or keep(ping):
            results[ping] = result
    return results
