"""Configuration link rules of the Interface Specification."""

from pathlib import Path

import pytest

import leie_model as model
from config_link import REGISTERS, ConfigLink
from gen_vectors import ClearingLink

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def restart_registers():
    config, *_ = model.read_case(CASES / "restart")
    return config.registers()


def running_link(registers, link_type=ConfigLink):
    link = link_type()
    for name, value in registers.items():
        link.write(name, value)
    link.send()
    return link


class WholeConfigLink(ConfigLink):
    """The earlier rule, where every transfer carries all seven registers."""

    def start(self):
        if self.cfg_valid and self.pending:
            self.pending.update(REGISTERS)
        return super().start()


def restore_after_apb_reset(link_type, registers, name):
    link = running_link(registers, link_type)
    link.apb_reset()
    link.write(name, registers[name])
    link.send()
    return link


# Normal operation

def test_power_up_sends_the_defaults_and_loads_the_seeds():
    link = ConfigLink()
    assert link.read("STATUS") == 0
    link.send()
    assert link.read("STATUS") == 1
    assert link.core == model.REGISTER_DEFAULTS
    assert link.config() == model.Config.from_registers()


def test_first_transfer_loads_every_seed_with_the_loops_on():
    registers = restart_registers()
    assert registers["CTRL"] & 3 == 3
    link = running_link(registers)
    assert link.core == registers
    assert (link.theta, link.p_freq, link.tau) == (0x1000, 0x300, 0x4000)


def test_a_write_changes_only_its_register():
    registers = restart_registers()
    link = running_link(registers)
    link.write("LOCK_THRESHOLD", 0x55)
    assert link.start()
    assert link.held.mask == {"LOCK_THRESHOLD"}
    link.deliver()
    assert link.core == registers | {"LOCK_THRESHOLD": 0x55}
    assert not link.start()


def test_write_while_busy_goes_with_the_next_transfer():
    link = running_link(restart_registers())
    link.write("PHASE_GAIN", 0x0101)
    link.start()
    link.write("PHASE_GAIN", 0x0202)
    link.write("CTRL", 0x03)
    link.deliver()
    assert link.core["PHASE_GAIN"] == 0x0101
    link.start()
    assert link.held.mask == {"PHASE_GAIN", "CTRL"}
    link.deliver()
    assert link.core["PHASE_GAIN"] == 0x0202 and link.core["CTRL"] == 0x03


def test_fields_are_masked():
    link = ConfigLink()
    link.write("CTRL", 0xFFFF_FFFF)
    link.write("FREQ_SEED", 0xFFFF_FFFF)
    assert link.read("CTRL") == 0x33
    link.send()
    assert link.read("FREQ") == 0xFF_FFFF
    assert link.p_freq == -1


# APB reset

def test_apb_reset_sends_nothing():
    registers = restart_registers()
    link = running_link(registers)
    link.apb_reset()
    assert link.read("CTRL") == model.REGISTER_DEFAULTS["CTRL"]
    assert not link.start()
    assert link.core == registers


def test_restoring_one_register_after_an_apb_reset_keeps_the_others():
    registers = restart_registers()
    link = restore_after_apb_reset(ConfigLink, registers, "PHASE_GAIN")
    assert link.core == registers
    assert link.config() == model.Config.from_registers(registers)


def test_restore_check_catches_a_whole_configuration_transfer():
    registers = restart_registers()
    link = restore_after_apb_reset(WholeConfigLink, registers, "PHASE_GAIN")
    assert link.core != registers
    assert link.core["CTRL"] == model.REGISTER_DEFAULTS["CTRL"]


@pytest.mark.parametrize("cut", ["abandon", "complete"])
def test_apb_reset_in_flight_leaves_old_or_new(cut):
    registers = restart_registers()
    link = running_link(registers)
    old = dict(link.core)
    link.write("FREQ_SEED", 0x7654)
    link.write("CTRL", 0x10)
    link.start()
    link.apb_reset(cut)
    new = old | {"FREQ_SEED": 0x7654, "CTRL": 0x10}
    assert link.core == (new if cut == "complete" else old)
    assert link.p_freq == (0x7654 if cut == "complete" else 0x300)
    assert link.read("STATUS") == 1


def test_first_transfer_cut_by_an_apb_reset_is_sent_again():
    link = ConfigLink()
    link.write("PHASE_GAIN", 0x0303)
    link.start()
    link.apb_reset("abandon")
    assert link.read("STATUS") == 0
    link.start()
    assert link.held.mask == set(REGISTERS)
    link.deliver()
    assert link.core == model.REGISTER_DEFAULTS


# Core reset

def test_core_reset_sends_every_register_with_a_write_made_in_reset():
    registers = restart_registers()
    link = running_link(registers)
    link.apb_reset()
    link.write("PHASE_GAIN", registers["PHASE_GAIN"])
    link.send()
    link.core_reset()
    assert (link.read("STATUS"), link.read("FREQ")) == (0, 0)
    link.write("LOCK_THRESHOLD", 0x44)
    assert not link.start()
    link.core_release()
    assert link.start()
    assert link.held.mask == set(REGISTERS)
    link.deliver()
    want = model.REGISTER_DEFAULTS | {"PHASE_GAIN": registers["PHASE_GAIN"], "LOCK_THRESHOLD": 0x44}
    assert link.core == want
    assert not link.start()


def test_core_reset_cuts_a_transfer():
    link = running_link(restart_registers())
    link.write("TIMING_SEED", 0x1234)
    link.start()
    link.core_reset()
    link.core_release()
    link.send()
    assert link.tau == 0x1234
    assert link.read("STATUS") == 1


# Seed loads

def test_disabling_the_loops_keeps_the_seeds():
    link = running_link(restart_registers())
    link.p_freq = 0x128
    link.write("CTRL", 0x00)
    link.send()
    assert link.read("FREQ") == 0x128


def test_seed_loads_only_when_written_with_its_loop_off():
    link = running_link(restart_registers() | {"CTRL": 0x00})
    link.theta, link.p_freq, link.tau = 0x1111, 0x2222, 0x3333

    link.write("TIMING_SEED", 0x0444)
    link.send()
    assert (link.theta, link.p_freq, link.tau) == (0x1111, 0x2222, 0x0444)

    link.write("PHASE_SEED", 0x0555)
    link.write("FREQ_SEED", 0xC0_FFEE)
    link.send()
    assert (link.theta, link.p_freq, link.tau) == (0x0555, -0x3F_0012, 0x0444)
    assert link.read("FREQ") == 0xC0_FFEE


def test_seed_follows_the_ctrl_of_its_own_transfer():
    link = running_link(restart_registers())
    link.p_freq = 0x128

    link.write("FREQ_SEED", 0x0999)
    link.send()
    assert link.p_freq == 0x128

    link.write("FREQ_SEED", 0x0777)
    link.write("CTRL", 0x12)
    link.send()
    assert link.p_freq == 0x0777

    link.write("FREQ_SEED", 0x0666)
    link.write("CTRL", 0x13)
    link.send()
    assert link.p_freq == 0x0777


def seeds_after_an_apb_reset(link_type):
    status = model.read_hex(CASES / "restart.status.hex")
    final_freq = (status[status[0]] >> 8) & 0xFF_FFFF
    link = running_link(restart_registers(), link_type)
    link.p_freq = model.signed(final_freq, 24)
    reads = [final_freq]

    link.apb_reset()
    link.write("CTRL", 0x00)
    link.send()
    reads.append(link.read("FREQ"))
    link.write("TIMING_SEED", 0x2468)
    link.send()
    reads.append(link.read("FREQ"))
    link.write("FREQ_SEED", 0xC0_FFEE)
    link.send()
    reads.append(link.read("FREQ"))
    return reads


def test_seed_rules_after_an_apb_reset_as_the_bench_runs_them():
    final_freq, *reads = seeds_after_an_apb_reset(ConfigLink)
    assert final_freq != 0
    assert reads == [final_freq, final_freq, 0xC0_FFEE]


def test_seed_check_catches_a_whole_configuration_transfer():
    reads = seeds_after_an_apb_reset(WholeConfigLink)
    assert reads[1:3] == [0, 0]


# Timing loop turned off with a seed

def timing_seed_after_lock(link_type):
    """Defaults, a learned timing loop, then CTRL 0x01 and TIMING_SEED 0x2CE4."""
    link = running_link(model.REGISTER_DEFAULTS, link_type)
    link.tau, link.t_freq, link.t_kick = 0xFD6E, 25472, -24
    link.write("CTRL", 0x01)
    link.send()
    after_ctrl = (link.tau, link.t_freq, link.t_kick)
    link.write("TIMING_SEED", 0x2CE4)
    link.send()
    return after_ctrl, (link.tau, link.t_freq, link.t_kick)


def test_timing_seed_keeps_the_learned_t_freq():
    after_ctrl, after_seed = timing_seed_after_lock(ConfigLink)
    assert after_ctrl == (0xFD6E, 25472, -24)
    assert after_seed == (0x2CE4, 25472, 0)


def test_timing_seed_check_catches_a_cleared_t_freq():
    _, after_seed = timing_seed_after_lock(ClearingLink)
    assert after_seed == (0x2CE4, 0, 0)


def test_timing_seed_with_the_loop_on_changes_nothing():
    link = running_link(model.REGISTER_DEFAULTS)
    link.tau, link.t_freq, link.t_kick = 0xFD6E, 25472, -24
    link.write("TIMING_SEED", 0x2CE4)
    link.send()
    assert (link.tau, link.t_freq, link.t_kick) == (0xFD6E, 25472, -24)


def test_only_a_core_reset_clears_t_freq():
    link = running_link(model.REGISTER_DEFAULTS)
    link.t_freq, link.t_kick = -23708, 16
    link.apb_reset()
    link.write("CTRL", 0x00)
    link.send()
    assert link.t_freq == -23708
    link.core_reset()
    assert (link.t_freq, link.t_kick) == (0, 0)
    link.core_release()
    link.send()
    assert (link.t_freq, link.t_kick) == (0, 0)
