# ============================================================================
# host.py : host bus frames and bench file words
# ============================================================================

MONITOR_HEADER   = 0x20
DETECTION_HEADER = 0x40
MAP_HEADER       = 0x60


def monitor_frame(sample, value):
    word = int(value) & 0xFFFF
    return [MONITOR_HEADER | (sample & 0x1F), word >> 8, word & 0xFF]


def detection_frame(detections):
    frame = [DETECTION_HEADER | detections.kept]
    for row, bin_index, magnitude in detections.entries:
        frame += [(row << 5) | (bin_index >> 8), bin_index & 0xFF,
                  magnitude >> 8, magnitude & 0xFF]
    return frame


def map_row_frame(row, cells, n_bins):
    frame = [MAP_HEADER | row]
    for value in cells[:n_bins]:
        frame += [int(value) >> 8, int(value) & 0xFF]
    return frame


def detection_words(detections):
    """det_P.hex words: count word, then 16 entry words (0 when unused)."""
    words = [(detections.count_register & 0xFF00) | detections.kept]
    for row, bin_index, magnitude in detections.entries:
        words.append((magnitude << 16) | (row << 12) | bin_index)
    words += [0] * (17 - len(words))
    return words
