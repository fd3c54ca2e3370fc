# Tile codec reference

MASK24 = (1 << 24) - 1
MASK25 = (1 << 25) - 1
SAMPLES = 64
SECTOR_BITS = 256
RAW_SECTORS = 6
MAX_PLANES = 4
CLASS_WIDTH = (0, 2, 4)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def residual_class(residual):
    if residual == 0:
        return 0
    if -2 <= residual <= 1:
        return 1
    if -8 <= residual <= 7:
        return 2
    return 3


def predict(plane, x, y):
    z0, dzdx, dzdy = plane
    return (z0 + dzdx * x + dzdy * y) & MASK24


def residual(sample, plane, x, y):
    return signed(sample - predict(plane, x, y), 24)


def tile_to_vector(samples):
    vector = 0
    for index, sample in enumerate(samples):
        vector |= (sample & MASK24) << (24 * index)
    return vector


def vector_to_tile(vector):
    return [(vector >> (24 * index)) & MASK24 for index in range(SAMPLES)]


def vector_to_beats(vector):
    return [(vector >> (256 * beat)) & ((1 << 256) - 1) for beat in range(6)]


def beats_to_vector(beats):
    vector = 0
    for beat, value in enumerate(beats):
        vector |= value << (256 * beat)
    return vector


def anchor_plane(samples, anchor):
    xa = anchor % 8
    ya = anchor // 8
    za = samples[anchor]

    # pick neighbours toward the interior
    if xa < 7:
        dzdx = samples[anchor + 1] - za
    else:
        dzdx = za - samples[anchor - 1]
    if ya < 7:
        dzdy = samples[anchor + 8] - za
    else:
        dzdy = za - samples[anchor - 8]

    z0 = (za - dzdx * xa - dzdy * ya) & MASK24
    return (z0, dzdx, dzdy)


def fit(samples):
    """Return (planes, kept plane per sample, class per sample, residual
    per sample); planes is None when a sample is left uncovered."""
    planes = []
    kept = [None] * SAMPLES
    classes = [3] * SAMPLES
    residuals = [0] * SAMPLES

    while len(planes) < MAX_PLANES:
        anchor = classes.index(3)
        plane = anchor_plane(samples, anchor)
        planes.append(plane)

        # keep the smallest class, earlier plane on a tie
        for index in range(SAMPLES):
            r = residual(samples[index], plane, index % 8, index // 8)
            cls = residual_class(r)
            if cls < classes[index]:
                classes[index] = cls
                kept[index] = len(planes) - 1
                residuals[index] = r

        if 3 not in classes:
            return planes, kept, classes, residuals

    return None, kept, classes, residuals


def stream_layout(plane_count, width):
    index_start = 4 + 74 * plane_count
    residual_start = index_start + 128 if plane_count > 1 else index_start
    length = residual_start + SAMPLES * width
    return index_start, residual_start, length


def sector_count(plane_count, width):
    length = stream_layout(plane_count, width)[2]
    return (length + SECTOR_BITS - 1) // SECTOR_BITS


def split_sectors(stream, count):
    mask = (1 << SECTOR_BITS) - 1
    return [(stream >> (SECTOR_BITS * s)) & mask for s in range(count)]


def pack(planes, kept, classes, residuals):
    plane_count = len(planes)
    width = max(CLASS_WIDTH[cls] for cls in classes)
    width_code = width // 2
    index_start, residual_start, length = stream_layout(plane_count, width)

    # header and planes
    stream = (plane_count - 1) | (width_code << 2)
    for k, (z0, dzdx, dzdy) in enumerate(planes):
        base = 4 + 74 * k
        stream |= (z0 & MASK24) << base
        stream |= (dzdx & MASK25) << (base + 24)
        stream |= (dzdy & MASK25) << (base + 49)

    # plane indices
    if plane_count > 1:
        for index in range(SAMPLES):
            stream |= kept[index] << (index_start + 2 * index)

    # residuals
    if width:
        mask = (1 << width) - 1
        for index in range(SAMPLES):
            stream |= (residuals[index] & mask) << (residual_start + width * index)

    return width_code, stream, length


def encode(tile_samples, compress_enable=True):
    """Return (size_code, planes, width_code, stream, sectors).

    planes is the plane count P, 0 for a raw tile. A raw tile has a zero
    stream and its six beats as sectors."""
    samples = [sample & MASK24 for sample in tile_samples]
    if len(samples) != SAMPLES:
        raise ValueError("a tile holds 64 samples")

    if compress_enable:
        planes, kept, classes, residuals = fit(samples)
    else:
        planes = None

    if planes is None:
        return 0, 0, 0, 0, vector_to_beats(tile_to_vector(samples))

    width_code, stream, length = pack(planes, kept, classes, residuals)
    count = (length + SECTOR_BITS - 1) // SECTOR_BITS
    return count, len(planes), width_code, stream, split_sectors(stream, count)


def field(stream, start, bits):
    return (stream >> start) & ((1 << bits) - 1)


def decode(sectors, size_code):
    if size_code == 0:
        return vector_to_tile(beats_to_vector(sectors[:RAW_SECTORS]))
    if size_code not in (1, 2, 3):
        raise ValueError("size code %d is never written" % size_code)

    stream = 0
    for s in range(size_code):
        stream |= sectors[s] << (SECTOR_BITS * s)

    # header and planes
    plane_count = field(stream, 0, 2) + 1
    width_code = field(stream, 2, 2)
    if width_code == 3:
        raise ValueError("width code 3 is never written")
    width = 2 * width_code
    planes = []
    for k in range(plane_count):
        base = 4 + 74 * k
        planes.append((field(stream, base, 24),
                       signed(field(stream, base + 24, 25), 25),
                       signed(field(stream, base + 49, 25), 25)))
    index_start, residual_start, _ = stream_layout(plane_count, width)

    # rebuild samples
    samples = []
    for index in range(SAMPLES):
        k = field(stream, index_start + 2 * index, 2) if plane_count > 1 else 0
        r = signed(field(stream, residual_start + width * index, width), width) if width else 0
        samples.append((predict(planes[k], index % 8, index // 8) + r) & MASK24)
    return samples


def expect_word(size_code, planes, width_code, stream):
    """776-bit expectation: code, P-1, width code and stream, all zero but
    the code for a raw tile."""
    if size_code == 0:
        return 0
    return (size_code << 772) | ((planes - 1) << 770) | (width_code << 768) | stream
