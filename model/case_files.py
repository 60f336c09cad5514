# ==============================================================
# case_files.py  Reader of the testbench case files
# ==============================================================

import os

import numpy as np

from model import prach_model as pm


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_occasions(path):
    words = read_words(path)
    count = words[0]
    lengths = words[1:1 + count]
    beats = words[1 + count:]
    if len(beats) != sum(lengths):
        raise ValueError(f"{path}: {len(beats)} beats, header gives {sum(lengths)}")
    occasions = []
    start = 0
    for length in lengths:
        occasion = np.zeros((length, pm.ANTENNAS, 2), dtype=np.int64)
        for k in range(length):
            occasion[k] = pm.unpack_beat(beats[start + k])
        occasions.append(occasion)
        start += length
    return occasions


def read_records(path):
    words = read_words(path)
    if len(words) != words[0] + 1:
        raise ValueError(f"{path}: {len(words) - 1} records, header gives {words[0]}")
    return words[1:]


def read_writes(path):
    words = read_words(path)
    if len(words) != 2 * words[0] + 1:
        raise ValueError(f"{path}: write count does not match")
    return list(zip(words[1::2], words[2::2]))


def read_floors(path):
    # each occasion's long and short FLOOR, where the case gives them
    if not os.path.exists(path):
        return None
    words = read_words(path)
    if len(words) != 2 * words[0] + 1:
        raise ValueError(f"{path}: floor count does not match")
    return {pm.LONG: words[1::2], pm.SHORT: words[2::2]}


def case_names(directory):
    return sorted(f[:-len(".cfg.hex")] for f in os.listdir(directory) if f.endswith(".cfg.hex"))


def load_case(directory, name):
    base = os.path.join(directory, name)
    return {
        "writes": read_writes(base + ".cfg.hex"),
        "long": read_occasions(base + ".long.hex"),
        "short": read_occasions(base + ".short.hex"),
        "expect_long": read_records(base + ".expect_long.hex"),
        "expect_short": read_records(base + ".expect_short.hex"),
        "floors": read_floors(base + ".floors.hex"),
    }
