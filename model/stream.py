from collections import namedtuple

from model.pyramid import line_lengths, pyramid_of_lines

FrameEvent = namedtuple("FrameEvent", "kind beat number write_set pyramid")
Estimation = namedtuple("Estimation", "parity current_set reference current")


def frame_events(beats):
    lengths = line_lengths()
    events = []
    in_frame = False
    good_frames = 0
    write_set = 0
    lines = []
    pixels = []
    line = 0
    position = 0
    for index, (data, tuser, tlast) in enumerate(beats):
        if tuser:
            if in_frame:
                events.append(FrameEvent("restarted", index, None, write_set, None))
            in_frame = True
            lines = []
            pixels = []
            line = 0
            position = 0
        elif not in_frame:
            continue

        expected_last = position == lengths[line] - 1
        if bool(tlast) != expected_last:
            events.append(FrameEvent("damaged", index, None, write_set, None))
            in_frame = False
            continue

        pixels.extend((data >> (8 * i)) & 255 for i in range(8))
        position += 1
        if expected_last:
            lines.append(pixels)
            pixels = []
            line += 1
            position = 0
        if line == len(lengths):
            events.append(FrameEvent("good", index, good_frames, write_set, pyramid_of_lines(lines)))
            good_frames += 1
            write_set ^= 1
            in_frame = False
    return events


def estimations(beats, enable=True):
    result = []
    previous = None
    for event in frame_events(beats):
        if event.kind != "good":
            continue
        if previous is not None and enable:
            result.append(Estimation(event.number % 2, event.write_set, previous.pyramid, event.pyramid))
        previous = event
    return result
