from dataclasses import dataclass
from typing import Optional

from model.otn import (FAILURE_ACTION, LO_FRAME_BYTES, MF_COUNT_MODULUS, NONE, ODU_LCK,
                       ODU_OCI, next_cm)
from model.port import Update

NEAR_CYCLES = 64
FAIL_VISITS = 3
CLEAN_VISITS = 8


@dataclass
class ChannelConfig:
    enable: bool = False
    kind: int = 0
    lock: bool = False
    open: bool = False
    slots: int = 1
    nominal_integer: int = 0
    nominal_fraction: int = 0

    def word(self):
        """Configuration fields [33:0] of the state word."""
        return (int(self.enable)
                | (self.kind & 3) << 1
                | int(self.lock) << 3
                | int(self.open) << 4
                | (self.slots & 0x7F) << 5
                | (self.nominal_integer & 0x3FFF) << 12
                | (self.nominal_fraction & 0xFF) << 26)

    @classmethod
    def from_word(cls, word):
        return cls(enable=bool(word & 1),
                   kind=(word >> 1) & 3,
                   lock=bool(word >> 3 & 1),
                   open=bool(word >> 4 & 1),
                   slots=(word >> 5) & 0x7F,
                   nominal_integer=(word >> 12) & 0x3FFF,
                   nominal_fraction=(word >> 26) & 0xFF)


@dataclass
class ChannelState:
    fail_run: int = 0
    clean_run: int = 0
    failed: bool = False
    accumulator: int = 0
    sent: Optional[Update] = None


def desired_action(config, state):
    if not config.enable:
        return NONE
    if config.lock:
        return ODU_LCK
    if config.open:
        return ODU_OCI
    if state.failed:
        return FAILURE_ACTION[config.kind]
    return NONE


def integrate(state, fail):
    if fail:
        state.fail_run = min(state.fail_run + 1, FAIL_VISITS)
        state.clean_run = 0
        if state.fail_run >= FAIL_VISITS:
            state.failed = True
    else:
        state.clean_run = min(state.clean_run + 1, CLEAN_VISITS)
        state.fail_run = 0
        if state.clean_run >= CLEAN_VISITS:
            state.failed = False


def landing_phase(config, status):
    total = status.position + config.slots * status.cm_out
    return total % LO_FRAME_BYTES, (status.mfas + total // LO_FRAME_BYTES) & 0xFF


def visit(tributary, config, state, status):
    """One sweep visit of a channel: the update to send, or None."""
    integrate(state, status.fail)
    wanted = desired_action(config, state)

    landing = (status.mf_count + 1) % MF_COUNT_MODULUS
    sent = state.sent
    # clear a stale record so that the 4-bit count cannot match it again
    if sent is not None and sent.landing not in (status.mf_count, landing):
        state.sent = sent = None
    if status.near or not status.next_seen:
        return None
    if sent is not None and sent.landing == landing:
        return None
    landed = sent is not None and not status.dropped

    if status.action == NONE:
        if wanted == NONE:
            return None
        base = status.cm_in_next
    else:
        if landed and sent.jc_through:
            return None
        base = sent.cm if landed else status.cm_out

    position, mfas = landing_phase(config, status)

    def send(action, cm, jc_through=False):
        state.sent = Update(tributary, action, landing, cm, position, mfas, jc_through)
        return state.sent

    if wanted != NONE:
        cm, state.accumulator = next_cm(base, config.nominal_integer,
                                        config.nominal_fraction, state.accumulator)
        return send(wanted, cm)

    # switch back
    if base == status.cm_in_next:
        return send(status.action, base, jc_through=True)
    return send(status.action, status.cm_in)
