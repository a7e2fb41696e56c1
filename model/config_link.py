"""Configuration link between the APB registers and the core, at the level of whole transfers."""

from dataclasses import dataclass

from leie_model import BASE, REGISTER_ADDRESS, REGISTER_DEFAULTS, WINDOW_START, Config, signed

REGISTERS = tuple(REGISTER_ADDRESS)

FIELD_MASKS = {
    "CTRL": 0x0000_0033,
    "PHASE_GAIN": 0x0000_0F0F,
    "TIMING_GAIN": 0x0000_0F0F,
    "PHASE_SEED": 0x0000_FFFF,
    "FREQ_SEED": 0x00FF_FFFF,
    "TIMING_SEED": 0x0000_FFFF,
    "LOCK_THRESHOLD": 0x0000_03FF,
}

PHASE_LOOP = 0x1
TIMING_LOOP = 0x2
WINDOW_START_BIT = 0x100

# Timed events of a vector file's APB section
WRITE = 0x01
APB_RESET_WRITE = 0x02
APB_RESET_READ = 0x03


@dataclass(frozen=True)
class Transfer:
    values: dict
    mask: frozenset


class ConfigLink:
    """APB registers, pending marks, the held bus and what the core holds.

    ``start`` loads the held bus and ``deliver`` is the core's load. The NCO
    values stand for what the loops left there, so a test may set them to
    mimic a running loop. ``t_freq`` and ``t_kick`` have no seed register.
    """

    def __init__(self, revision=BASE):
        self.masks = dict(FIELD_MASKS)
        if revision == WINDOW_START:
            self.masks["CTRL"] |= WINDOW_START_BIT
        self.apb = dict(REGISTER_DEFAULTS)
        self.pending = set()
        self.held = None
        self.core = dict(REGISTER_DEFAULTS)
        self.cfg_valid = False
        self.core_in_reset = False
        self.theta = 0
        self.p_freq = 0
        self.tau = 0
        self.t_freq = 0
        self.t_kick = 0

    # APB side

    def write(self, name, value):
        self.apb[name] = value & self.masks[name]
        self.pending.add(name)

    def read(self, name):
        if name in self.apb:
            return self.apb[name]
        if self.core_in_reset:
            return 0
        if name == "STATUS":
            return int(self.cfg_valid)
        if name == "FREQ":
            return self.p_freq & 0xFF_FFFF
        raise KeyError(name)

    def start(self):
        """Loads the held bus if the crossing is idle and there is something to send."""
        if self.held is not None or self.core_in_reset:
            return False
        if not self.cfg_valid:
            mask = frozenset(REGISTERS)
        elif self.pending:
            mask = frozenset(self.pending)
        else:
            return False
        self.held = Transfer(dict(self.apb), mask)
        self.pending.clear()
        return True

    # Core side

    def deliver(self):
        transfer, self.held = self.held, None
        first = not self.cfg_valid
        for name in transfer.mask:
            self.core[name] = transfer.values[name]
        self.cfg_valid = True

        ctrl = self.core["CTRL"]
        phase_off = not (ctrl & PHASE_LOOP)
        timing_off = not (ctrl & TIMING_LOOP)
        if first or ("PHASE_SEED" in transfer.mask and phase_off):
            self.theta = self.core["PHASE_SEED"]
        if first or ("FREQ_SEED" in transfer.mask and phase_off):
            self.p_freq = signed(self.core["FREQ_SEED"], 24)
        if first or ("TIMING_SEED" in transfer.mask and timing_off):
            self.load_timing_seed()

    def load_timing_seed(self):
        """tau takes the seed and the pending correction is dropped. t_freq keeps its value."""
        self.tau = self.core["TIMING_SEED"]
        self.t_kick = 0

    def send(self):
        """One whole transfer, if there is anything to send."""
        if self.start():
            self.deliver()

    def config(self):
        return Config.from_registers(self.core)

    # Resets

    def apb_reset(self, cut="abandon"):
        """APB reset alone. A transfer in flight completes or is abandoned, as ``cut`` says."""
        if self.held is not None and cut == "complete":
            self.deliver()
        self.held = None
        self.apb = dict(REGISTER_DEFAULTS)
        self.pending.clear()

    def core_reset(self):
        self.held = None
        self.core = dict(REGISTER_DEFAULTS)
        self.cfg_valid = False
        self.core_in_reset = True
        self.theta = 0
        self.p_freq = 0
        self.tau = 0
        self.t_freq = 0
        self.t_kick = 0

    def core_release(self):
        self.core_in_reset = False


def window_start_changes(registers, events, revision=WINDOW_START):
    """(cycle, value) of CTRL.window_start in the core after each timed event of a stream.

    registers are the writes made before the stream, and each event is
    (op, cycle, name, value). The model takes one configuration per stream, so
    an event may change nothing in the core but window_start.
    """
    link = ConfigLink(revision)
    for name, value in registers.items():
        link.write(name, value)
    link.send()
    before = link.config()
    changes = []
    for op, cycle, name, value in events:
        if op in (APB_RESET_WRITE, APB_RESET_READ):
            link.apb_reset()
        if op == APB_RESET_READ:
            if link.read(name) != value:
                raise ValueError(f"{name} reads {link.read(name):#x} after an APB reset, not {value:#x}")
            continue
        if op not in (WRITE, APB_RESET_WRITE):
            raise ValueError(f"unknown event {op}")
        link.write(name, value)
        link.send()
        after = link.config()
        if after != Config(**{**vars(before), "window_start": after.window_start}):
            raise ValueError(f"event at cycle {cycle} changes more than CTRL.window_start")
        changes.append((cycle, after.window_start))
    return changes


# NCO and loop state that a load may set, by its name in ConfigLink and leie_model.FrontEnd
NCO_STATE = ("theta", "p_freq", "tau", "t_freq", "t_kick")


def core_loads(registers, writes, link_type=ConfigLink):
    """(cycle, load) pairs for leie_model.run, one for each timed write of a stream.

    registers are the writes made before the stream, and each timed write is
    (cycle, name, value). A load hands the front end's NCOs to the link, sends
    the write and gives the front end the core's new configuration and NCOs.
    The testbench's write reaches the core some time after its cycle, so the
    front end must be idle then and stay so until the load (gen_vectors checks
    that no group arrives in between).
    """
    link = link_type()
    for name, value in registers.items():
        link.write(name, value)
    link.send()

    def load(front, cycle, name, value):
        if not front.idle():
            raise ValueError(f"the write of {name} at cycle {cycle} meets a busy front end")
        for state in NCO_STATE:
            setattr(link, state, getattr(front, state))
        link.write(name, value)
        link.send()
        front.config = link.config()
        for state in NCO_STATE:
            setattr(front, state, getattr(link, state))

    return [(cycle, lambda front, c=cycle, n=name, v=value: load(front, c, n, v))
            for cycle, name, value in writes]
