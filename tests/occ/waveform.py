#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

# 5 x 7 glyphs for the labels
GLYPHS = {
    "a": [".....", ".....", ".###.", "....#", ".####", "#...#", ".####"],
    "b": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."],
    "c": [".....", ".....", ".###.", "#....", "#....", "#...#", ".###."],
    "d": ["....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"],
    "e": [".....", ".....", ".###.", "#...#", "#####", "#....", ".###."],
    "f": ["..##.", ".#...", ".#...", "###..", ".#...", ".#...", ".#..."],
    "h": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "i": ["..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."],
    "k": ["#....", "#....", "#..#.", "#.#..", "##...", "#.#..", "#..#."],
    "l": [".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"],
    "n": [".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "o": [".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."],
    "p": [".....", ".....", "####.", "#...#", "####.", "#....", "#...."],
    "r": [".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."],
    "s": [".....", ".....", ".####", "#....", ".###.", "....#", "####."],
    "t": [".#...", ".#...", "####.", ".#...", ".#...", ".#..#", "..##."],
    "u": [".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"],
    "_": [".....", ".....", ".....", ".....", ".....", ".....", "#####"],
    " ": [".....", ".....", ".....", ".....", ".....", ".....", "....."],
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["#####", "...#.", "..#..", "...#.", "....#", "#...#", ".###."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
}
SCALE = 2
WHITE = (255, 255, 255)
INK = (30, 30, 30)
GRID = (215, 215, 215)
TRACE = (20, 60, 160)
OUTPUT = (190, 30, 30)

# PICTURE
WIDTH = 1000
LEFT = 130
RIGHT = 20
TOP = 34
ROW = 44
SWING = 26


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(colour)

    def box(self, left, top, right, bottom, colour):
        for y in range(min(top, bottom), max(top, bottom) + 1):
            for x in range(min(left, right), max(left, right) + 1):
                self.dot(x, y, colour)

    def text(self, x, y, words, colour):
        for character in words:
            for row, line in enumerate(GLYPHS[character]):
                for column, mark in enumerate(line):
                    if mark == "#":
                        self.box(x + column * SCALE, y + row * SCALE,
                                 x + column * SCALE + SCALE - 1, y + row * SCALE + SCALE - 1, colour)
            x += 6 * SCALE

    def png(self, path, notes):
        rows = b"".join(b"\0" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        texts = b"".join(chunk(b"tEXt", key.encode() + b"\0" + value.encode()) for key, value in notes)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + texts
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_trace(log, control):
    changes = {}
    order = []
    end = None
    for line in open(log):
        words = line.split()
        if len(words) < 4 or words[0] != "TRACE" or words[1] != control:
            continue
        if words[3] == "end":
            end = int(words[2])
            continue
        time, signal, level = int(words[2]), words[3], words[4]
        if signal not in changes:
            changes[signal] = []
            order.append(signal)
        changes[signal].append((time, level))
    if end is None or not order:
        sys.exit(f"no complete trace of the {control} controller in {log}")
    return order, changes, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("control", choices=["obs", "kal"])
    parser.add_argument("output")
    parser.add_argument("--source", default="", help="what the trace comes from, kept in the PNG")
    options = parser.parse_args()

    order, changes, end = read_trace(options.log, options.control)
    fast = f"clk_{options.control}"
    gated = f"{options.control}_clk"
    rows = [fast, "scan_clk", "test_mode", "scan_en", gated]
    missing = [signal for signal in rows if signal not in changes]
    if missing:
        sys.exit(f"the trace lacks {' '.join(missing)}")
    start = min(changes[signal][0][0] for signal in rows)
    scale = (WIDTH - LEFT - RIGHT) / (end - start)
    height = TOP + ROW * len(rows) + 30
    canvas = Canvas(WIDTH, height)

    def x_of(time):
        return LEFT + round((time - start) * scale)

    # TIME GRID
    for tick in range(0, end - start + 1, 10_000):
        x = x_of(start + tick)
        canvas.box(x, TOP - 4, x, TOP + ROW * len(rows) - 8, GRID)
        canvas.text(x - 3 * SCALE * len(str(tick // 1000)), height - 22, str(tick // 1000), INK)
    canvas.text(WIDTH - RIGHT - 12 * SCALE, height - 22, "ns", INK)

    # MODES
    mode_changes = sorted({time for signal in ("test_mode", "scan_en") for time, _ in changes[signal]} | {end})
    spans = []
    for left, right in zip(mode_changes, mode_changes[1:]):
        test = level_at(changes["test_mode"], left)
        scan = level_at(changes["scan_en"], left)
        mode = "func" if test != "1" else ("shift" if scan == "1" else "capture")
        if spans and spans[-1][2] == mode:
            spans[-1] = (spans[-1][0], right, mode)
        else:
            spans.append((left, right, mode))
    for left, right, mode in spans:
        middle = (x_of(left) + x_of(right)) // 2
        canvas.text(middle - 3 * SCALE * len(mode), 8, mode, INK)
        if left != start:
            canvas.box(x_of(left), 4, x_of(left), TOP + ROW * len(rows) - 8, INK)

    # SIGNALS
    for index, signal in enumerate(rows):
        low = TOP + ROW * index + SWING
        colour = OUTPUT if signal == gated else TRACE
        canvas.text(8, low - SWING // 2 - 7, signal, INK)
        events = changes[signal] + [(end, changes[signal][-1][1])]
        for (time, level), (next_time, next_level) in zip(events, events[1:]):
            y = low - SWING if level == "1" else low
            canvas.box(x_of(time), y, x_of(next_time), y + 1, colour)
            if next_level != level and next_time < end:
                canvas.box(x_of(next_time), low - SWING, x_of(next_time) + 1, low + 1, colour)

    canvas.png(options.output, [("Software", "tests/occ/waveform.py"), ("Source", options.source)])
    print(f"Waveform of the {options.control} controller: {options.output}, "
          f"{(end - start) / 1000:.0f} ns, {WIDTH} x {height}")


def level_at(events, time):
    level = events[0][1]
    for at, value in events:
        if at <= time:
            level = value
    return level


if __name__ == "__main__":
    main()
