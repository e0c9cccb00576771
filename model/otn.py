from dataclasses import dataclass
from fractions import Fraction

FAS = bytes([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28])
LO_COLUMNS = 3824
LO_FRAME_BYTES = 4 * LO_COLUMNS
# LO overhead by LO position: the PM byte that holds STAT in bits 2 to 0 (row 3,
# column 12 counted from 1), and the PM & TCM byte (row 2, column 3)
PM_STAT_POSITION = 2 * LO_COLUMNS + 11
PM_TCM_POSITION = LO_COLUMNS + 2
SLOTS = 80
MF_COUNT_MODULUS = 16

# actions as on param_action and in status
NONE = 0
ODU_AIS = 1
ODU_OCI = 2
ODU_LCK = 3
LOCAL_FAULT = 4
NOS = 5

ODU_PATTERN = {ODU_AIS: 0xFF, ODU_OCI: 0x66, ODU_LCK: 0x55}
CLIENT_PATTERN = {
    LOCAL_FAULT: bytes([0x4B, 0x00, 0x00, 0x01, 0x00, 0x00, 0x00, 0x00]),
    NOS: bytes([0xBC, 0x55, 0xBF, 0x45]),
}
CLIENT_PAYLOAD_TYPE = {LOCAL_FAULT: 0x07, NOS: 0x05}
# PSI[2] of a client replacement: CSF is bit 1 of the byte, its most significant
CLIENT_SIGNAL_FAIL = 0x80
HO_PAYLOAD_TYPE = 0x21

# tributary type in the state word
TYPE_ODU = 0
TYPE_ETHERNET = 1
TYPE_FIBRE_CHANNEL = 2
TYPE_RESERVED = 3
FAILURE_ACTION = {TYPE_ODU: ODU_AIS, TYPE_ETHERNET: LOCAL_FAULT, TYPE_FIBRE_CHANNEL: NOS,
                  TYPE_RESERVED: ODU_AIS}


@dataclass(frozen=True)
class Geometry:
    row_words: int = 239
    multiframe: int = 80

    def __post_init__(self):
        if self.row_words % 5 != 4:
            raise ValueError("row_words must be 4 modulo 5")

    @property
    def row_bytes(self):
        return 16 * self.row_words

    @property
    def frame_bytes(self):
        return 4 * self.row_bytes

    @property
    def frame_words(self):
        return 4 * self.row_words

    @property
    def row_payload(self):
        return 16 * (self.row_words - 1) - 8

    @property
    def passes_per_frame(self):
        return 4 * self.row_payload // SLOTS

    @property
    def pm(self):
        return self.multiframe * self.row_payload // 20

    @property
    def frame_cycles(self):
        return 5 * self.row_words


def slot_index(geometry, row, word, lane):
    """Slot index of byte lane `lane` of word `word` (1 and up) of row `row`."""
    if word < 1 or (word == geometry.row_words - 1 and lane >= 8):
        return None
    return (16 * (word - 1) + lane + 40 * (row % 2)) % SLOTS


def payload_index(geometry, row, column):
    """Payload byte index within the frame for a 1-based HO column, or None."""
    if column <= 16 or column > geometry.row_bytes - 8:
        return None
    return row * geometry.row_payload + column - 17


# (row, column) of JC1..JC6 in the HO overhead of the frame whose OMFI is the slot
JC_PLACE = {1: (0, 16), 2: (1, 16), 3: (2, 16), 4: (0, 15), 5: (1, 15), 6: (2, 15)}


def gmp_is_data(j, cm, pm):
    """GMP word j (1..pm) of a multiframe carries data."""
    return (j * cm) % pm < cm


def crc8(data):
    crc = 0
    for byte in data:
        for bit in range(7, -1, -1):
            feedback = ((crc >> 7) ^ (byte >> bit)) & 1
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x0D
    return crc


INCREMENT_MASK = 0x2AAA  # C1, C3, ..., C13
DECREMENT_MASK = 0x1555  # C2, C4, ..., C14


def jc_bytes(cm_field, increment, decrement):
    jc1 = (cm_field >> 6) & 0xFF
    jc2 = ((cm_field & 0x3F) << 2) | (increment << 1) | decrement
    return jc1, jc2, crc8([jc1, jc2])


def jc_encode(cm_now, cm_next):
    """JC1..JC3 sent in a multiframe whose Cm is cm_now, announcing cm_next."""
    if cm_next == cm_now + 1:
        return jc_bytes(cm_now ^ INCREMENT_MASK, 1, 0)
    if cm_next == cm_now - 1:
        return jc_bytes(cm_now ^ DECREMENT_MASK, 0, 1)
    return jc_bytes(cm_next, 0, 0)


def jc_decode(jc1, jc2, jc3, cm_now):
    """Return (announced Cm, alarm) for a received JC1..JC3.

    An increment or decrement is taken from the old Cm carried in the C bits,
    so a tracker that has not yet seen a full Cm still decodes it.
    """
    if crc8([jc1, jc2]) != jc3:
        return cm_now, True
    increment = (jc2 >> 1) & 1
    decrement = jc2 & 1
    field = (jc1 << 6) | (jc2 >> 2)
    if increment and decrement:
        return cm_now, True
    if increment:
        return (field ^ INCREMENT_MASK) + 1, False
    if decrement:
        return (field ^ DECREMENT_MASK) - 1, False
    return field, False


def replacement_byte(action, position, mfas):
    """Byte of the replacement LO frame at LO position `position`."""
    row, column = divmod(position, LO_COLUMNS)
    column += 1
    if row == 0 and column <= 6:
        return FAS[column - 1]
    if row == 0 and column == 7:
        return mfas & 0xFF
    if row == 0 and column <= 14:
        return 0x00
    if action in ODU_PATTERN:
        return ODU_PATTERN[action]
    if column <= 16:
        if row == 3 and column == 15:
            if mfas % 256 == 0:
                return CLIENT_PAYLOAD_TYPE[action]
            if mfas % 256 == 2:
                return CLIENT_SIGNAL_FAIL
        return 0x00
    pattern = CLIENT_PATTERN[action]
    return pattern[(3808 * row + column - 17) % len(pattern)]


# ODUk and ODU4 bit rates in kbit/s (ITU-T G.709, ODU types and bit rates)
ODU_RATE = {
    "ODU0": Fraction(1244160),
    "ODU1": Fraction(239, 238) * 2488320,
    "ODU2": Fraction(239, 237) * 9953280,
    "ODU3": Fraction(239, 236) * 39813120,
    "ODU4": Fraction(239, 227) * 99532800,
}
ODTU4_SLOTS = {"ODU0": 1, "ODU1": 2, "ODU2": 8, "ODU3": 31}


def nominal_cm(kind, geometry=Geometry(), slots=None):
    """Nominal Cm of an ODUk in ODTU4.M: ODUk bytes per HO multiframe over M."""
    slots = slots or ODTU4_SLOTS[kind]
    ratio = ODU_RATE[kind] / ODU_RATE["ODU4"]
    return ratio * geometry.multiframe * 4 * LO_COLUMNS / slots


def nominal_fields(cm):
    """Integer part and 8-bit fraction of a nominal Cm, as in the state word."""
    integer = int(cm)
    fraction = round((cm - integer) * 256)
    if fraction == 256:
        return integer + 1, 0
    return integer, fraction


def next_cm(cm, nominal_integer, nominal_fraction, accumulator):
    """Cm one GMP step on from cm toward the nominal: (next Cm, accumulator)."""
    low = nominal_integer
    high = nominal_integer + (1 if nominal_fraction else 0)
    if cm < low:
        return cm + 1, accumulator
    if cm > high:
        return cm - 1, accumulator
    total = accumulator + nominal_fraction
    if total >= 256:
        return high, total - 256
    return low, total
