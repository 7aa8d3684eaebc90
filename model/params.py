# ============================================================================
# params.py
# Geometry, constants and the settings snapshot
# ============================================================================

from dataclasses import dataclass, replace

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
ROWS          = 32
HOME          = 1024
OVERLAP       = 128
TILE_CHANNELS = HOME + OVERLAP      # 1,152
PASS_COLUMNS  = HOME + ROWS - 1     # 1,055
PASSES        = 8
MAX_SHEAR     = 3
MAX_DRIFT     = 124

SAMPLE_W = 16
Q_W      = 8
SUM_W    = 13

CHANNELS_SHIP = 262144
CHANNELS_CI   = 4096

# ----------------------------------------------------------------------------
# Normalization
# ----------------------------------------------------------------------------
Q0     = 48
GAIN_G = 4

# ----------------------------------------------------------------------------
# Link frame
# ----------------------------------------------------------------------------
LINK_W      = 20
TRAIN_WORDS = 64
LINK_TRAIN  = 0x11111
LINK_SYNC   = 0xA5C3E
LINK_IDLE   = 0x00000
LANES       = 5

THRESHOLD_RESET = 2200

# ----------------------------------------------------------------------------
# Channel-group mask and chaining
# ----------------------------------------------------------------------------
GROUP           = 64
GROUPS_SHIP     = CHANNELS_SHIP // GROUP     # 4,096 mask bits
GROUPS_PER_TILE = HOME // GROUP              # 16
MASK_WORDS      = GROUPS_SHIP // 32          # 128 registers
CHAIN_TOL_MAX   = 15
CHAIN_TOL_RESET = 2

SETTING_RANGES = {
    "threshold": (0, (1 << SUM_W) - 1),
    "drift_min": (-128, 127),
    "drift_max": (-128, 127),
    "chan_lo":   (0, (1 << 18) - 1),
    "chan_hi":   (0, (1 << 18) - 1),
    "chain_enable":    (0, 1),
    "chain_chan_tol":  (0, CHAIN_TOL_MAX),
    "chain_drift_tol": (0, CHAIN_TOL_MAX),
}
SETTING_FIELDS = tuple(SETTING_RANGES)
MASK_FIELD = "mask"


@dataclass(frozen=True)
class Settings:
    threshold: int
    drift_min: int
    drift_max: int
    chan_lo: int
    chan_hi: int
    generation: int = 0
    mask: int = 0
    chain_enable: int = 0
    chain_chan_tol: int = CHAIN_TOL_RESET
    chain_drift_tol: int = CHAIN_TOL_RESET

    @staticmethod
    def reset(channels):
        return Settings(THRESHOLD_RESET, -MAX_DRIFT, MAX_DRIFT, 0, channels - 1, 0)

    def write(self, field, value):
        # mask words are written as mask<i>, i = 0 to 127, 32 groups each
        if field.startswith(MASK_FIELD) and field[len(MASK_FIELD):].isdigit():
            index = int(field[len(MASK_FIELD):])
            if not 0 <= index < MASK_WORDS or not 0 <= int(value) < 1 << 32:
                raise ValueError(f"{field} = {value} outside the mask window")
            kept = self.mask & ~(0xFFFFFFFF << (32 * index))
            return replace(self, mask=kept | (int(value) << (32 * index)))
        if field not in SETTING_RANGES:
            raise ValueError(f"unknown setting {field!r}")
        low, high = SETTING_RANGES[field]
        if not low <= int(value) <= high:
            raise ValueError(f"{field} = {value} outside {low} to {high}")
        return replace(self, **{field: int(value)})

    def committed(self):
        return replace(self, generation=(self.generation + 1) & 0xFF)

    def mask_word(self, index):
        return (self.mask >> (32 * index)) & 0xFFFFFFFF

    def masked_groups(self, channels):
        return [g for g in range(channels // GROUP) if self.mask >> g & 1]


def tiles(channels):
    if channels % HOME or channels <= 0:
        raise ValueError(f"channel count {channels} is not a positive multiple of {HOME}")
    return channels // HOME


def pass_sign_shear(p):
    """Pass p has sign p[2] (1 negative) and shear p[1:0]."""
    return (-1 if p & 4 else 1), p & 3
