from collections import namedtuple

CHANNELS = 8
SLOT_WORDS = 256
CLUSTER_CAP = 16
IDLE_WORDS_AFTER_UP_RESET = 264

TYPE_CLUSTER = 0xC
TYPE_EVENT = 0xE
TYPE_FILLER = 0xF
TYPE_SEGMENT = 1
TYPE_READBACK = 2

FILL_BORROW = 1
FILL_BAD_TRAILER = 2
FILL_CORE_RESET = 3

LINK_IDLE = 0
WORD_MASK = (1 << 40) - 1

Cluster = namedtuple("Cluster", "channel time_bin continuation samples")


# sec-ded (47,40) with bit 47 zero

DATA_POSITIONS = [position for position in range(1, 47) if position & (position - 1)]


def parity(value):
    return bin(value).count("1") & 1


def secded_encode(data):
    check = 0
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            check ^= position
    overall = parity(data) ^ parity(check)
    return overall << 46 | check << 40 | data


def secded_decode(code):
    """Return (data, status) with status "ok", "corrected" or "uncorrectable"."""
    data = code & WORD_MASK
    syndrome = code >> 40 & 0x3F
    for index, position in enumerate(DATA_POSITIONS):
        if data >> index & 1:
            syndrome ^= position
    odd = parity(code & ((1 << 47) - 1))

    if not odd:
        return data, "ok" if syndrome == 0 else "uncorrectable"
    if syndrome > 46:
        return data, "uncorrectable"
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, "corrected"


# sample path and cluster former

def form_clusters(samples_by_frame, pedestals, thresholds, window, trigger_frame, pretrig=12):
    """Clusters of one window, in the order in which the former closes them.

    samples_by_frame[f][c] is the raw ADC value of channel c in accepted frame f,
    and trigger_frame is the opening frame.
    """
    if trigger_frame < pretrig:
        raise ValueError("window opens before the ring has been filled")

    open_clusters = [None] * CHANNELS
    capped_at = [None] * CHANNELS
    closed = []

    for index in range(window):
        raw = samples_by_frame[trigger_frame + index - pretrig]
        last_frame = index == window - 1

        # one visit per channel, channel 0 first
        for channel in range(CHANNELS):
            sample = max(raw[channel] - pedestals[channel], 0)
            cluster = open_clusters[channel]

            if sample < thresholds[channel]:
                if cluster is not None:
                    closed.append(cluster)
                    open_clusters[channel] = None
                continue

            if cluster is None:
                continuation = capped_at[channel] == index - 1
                cluster = Cluster(channel, index, continuation, [])
                open_clusters[channel] = cluster
            cluster.samples.append(sample)

            full = len(cluster.samples) == CLUSTER_CAP
            if full:
                capped_at[channel] = index
            if full or last_frame:
                closed.append(cluster)
                open_clusters[channel] = None

    return closed


# word formats

def cluster_words(cluster):
    samples = cluster.samples
    words = []
    for start in range(0, len(samples), 4):
        word = 0
        for slot, sample in enumerate(samples[start:start + 4]):
            word |= sample << 10 * slot
        words.append(word)
    trailer = (TYPE_CLUSTER << 36 | int(cluster.continuation) << 15
               | cluster.time_bin << 8 | cluster.channel << 5 | len(samples))
    return words + [trailer]


def event_trailer(length, trigger_time, truncated=False, unreadable=False):
    return (TYPE_EVENT << 36 | int(unreadable) << 35 | int(truncated) << 34
            | (trigger_time & 0xFFFF) << 16 | length)


def filler(reason):
    return TYPE_FILLER << 36 | reason << 32


# writer

def write_slot(clusters, trigger_time):
    """Stored 48-bit words of a slot from offset 0 through the event trailer."""
    words = []
    truncated = False

    # closing order, which round-robin service keeps unless the writer is backlogged
    for cluster in clusters:
        block = cluster_words(cluster)
        if truncated or len(words) + len(block) > SLOT_WORDS - 1:
            truncated = True
            continue
        words.extend(block)

    words.append(event_trailer(len(words) + 1, trigger_time, truncated))
    return [secded_encode(word) for word in words]


# reader

def read_slot(slot, trailer_offset):
    """Words a reader sends for the slot whose event trailer is at trailer_offset."""
    head, status = secded_decode(slot[trailer_offset])
    if status == "uncorrectable":
        return [head & ~0x1FF | 1 << 35 | 1]

    length = head & 0x1FF
    sent = [head]
    offset = trailer_offset - 1
    reason = None

    while len(sent) < length:
        # a walk that reaches the base short of the count counts as a borrow
        if offset < 0:
            reason = FILL_BORROW
            break
        trailer, status = secded_decode(slot[offset])
        if status == "uncorrectable":
            reason = FILL_BAD_TRAILER
            break
        data_words = ((trailer & 0x1F) + 3) // 4
        if offset - data_words < 0:
            reason = FILL_BORROW
            break

        sent.append(trailer)
        for address in range(offset - 1, offset - data_words - 1, -1):
            sent.append(secded_decode(slot[address])[0])
        offset -= data_words + 1

    if reason is None:
        return sent[:length]
    return sent + [filler(reason)] * (length - len(sent))


def event_segment(samples_by_frame, pedestals, thresholds, window, trigger_frame,
                  trigger_time, pretrig=12):
    clusters = form_clusters(samples_by_frame, pedestals, thresholds, window,
                             trigger_frame, pretrig)
    slot = write_slot(clusters, trigger_time)
    return read_slot(slot, len(slot) - 1)


def segment_clusters(segment):
    """Clusters of a segment in the order sent, for comparison as a set."""
    clusters = []
    index = 1
    while index < len(segment) and segment[index] >> 36 == TYPE_CLUSTER:
        trailer = segment[index]
        length = trailer & 0x1F
        data_words = (length + 3) // 4
        data = reversed(segment[index + 1:index + 1 + data_words])
        samples = [word >> 10 * slot & 0x3FF for word in data for slot in range(4)]
        clusters.append(Cluster(trailer >> 5 & 0x7, trailer >> 8 & 0x7F,
                                bool(trailer >> 15 & 1), samples[:length]))
        index += 1 + data_words
    return clusters


# merger frames

def segment_header(partition, event_number, count):
    return TYPE_SEGMENT << 36 | partition << 34 | event_number << 26 | count


def readback_header(address, value):
    return TYPE_READBACK << 36 | address << 26 | value << 10


def frames(items, markers=False):
    """Uplink words, or merge FIFO entries (word, header marker), for a sequence of
    ("event", number, segments), ("segment", number, partition, words) and
    ("readback", address, value) items."""
    entries = []
    for item in items:
        if item[0] == "readback":
            entries.append((readback_header(item[1], item[2]), True))
            continue

        if item[0] == "event":
            segments = enumerate(item[2])
        else:
            segments = [(item[2], item[3])]
        for partition, segment in segments:
            entries.append((segment_header(partition, item[1], len(segment)), True))
            entries.extend((word, False) for word in segment)

    return entries if markers else [word for word, _ in entries]


# uplink framer

def framer_after_up_reset(entries):
    """Words sent after rst_up_n, given the merge FIFO entries written after it."""
    start = next((index for index, (_, marker) in enumerate(entries) if marker), len(entries))
    return [LINK_IDLE] * IDLE_WORDS_AFTER_UP_RESET + [word for word, _ in entries[start:]]


def core_reset_padding(header, words_sent):
    return [filler(FILL_CORE_RESET)] * ((header & 0x1FF) - words_sent)


def parse_uplink(words):
    """Split an uplink stream into (header, body) frames, skipping link idle words."""
    parsed = []
    index = 0
    while index < len(words):
        header = words[index]
        index += 1
        if header >> 36 == 0:
            continue
        count = header & 0x1FF
        parsed.append((header, words[index:index + count]))
        index += count
    return parsed
