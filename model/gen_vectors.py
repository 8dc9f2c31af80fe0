import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from hed_model import (  # noqa: E402
    LABEL_BITS, QOS_BITS, QOS_ENTRIES, assemble, edit, lmap, nop, pop, push, qmap, reserved, rmm,
)

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
SEED = 0x4ED

# RECORD KINDS
END = 0x00
PROGRAM = 0x01
LABEL_ENTRY = 0x02
QOS_ENTRY = 0x03
CASE = 0x04
EXPECTED = 0x05


def record(kind, fields):
    return f"{(kind << 1016) | fields:0256x}"


# HEADERS

def ramp():
    return bytes(range(64))


def mpls_entry(label, tc, bottom, ttl):
    return ((label << 12) | (tc << 9) | (bottom << 8) | ttl).to_bytes(4, "big")


def untagged(rng, labels):
    header = bytearray(rng.randbytes(64))
    header[12:14] = b"\x88\x47"
    for position, label in enumerate(labels):
        bottom = int(position == len(labels) - 1)
        header[14 + 4 * position:18 + 4 * position] = mpls_entry(label, rng.randrange(8), bottom, rng.randrange(256))
    return bytes(header)


def tagged(rng, labels):
    header = bytearray(untagged(rng, []))
    header[12:14] = b"\x81\x00"
    header[14:16] = rng.randrange(1 << 16).to_bytes(2, "big")
    header[16:18] = b"\x88\x47"
    for position, label in enumerate(labels):
        bottom = int(position == len(labels) - 1)
        header[18 + 4 * position:22 + 4 * position] = mpls_entry(label, rng.randrange(8), bottom, rng.randrange(256))
    return bytes(header)


# DIRECTED PROGRAMS

def directed(rng):
    cases = []

    def add(instructions, header=None):
        cases.append((assemble(instructions), header if header is not None else rng.randbytes(64)))

    # single instructions
    add([], ramp())
    for opcode in (6, 7):
        add([reserved(opcode) | rng.randrange(1 << 29)])
    for pair in range(5):
        for source in range(4):
            add([rmm(pair, source, rng.randrange(128), rng.randrange(128), rng.randrange(128))])
    add([rmm(1, 0, 8, 127, 0)], ramp())
    add([rmm(0, 0, 4, 127, 0)], ramp())
    add([rmm(3, 0, 127, 127, 0)], ramp())
    add([rmm(2, 3, 0, 3, 124)], ramp())
    add([rmm(0, 3, 0, 71, 60)], ramp())
    add([rmm(3, 3, 0, 0, 0)], ramp())
    add([rmm(1, 0, 64, 95, 64)], ramp())
    for offset in (0, 14, 18, 31, 40):
        add([push(offset)], ramp())
        add([pop(offset)], ramp())

    # maps at bytes 14 and 18
    for header in (untagged(rng, [0x12345]), untagged(rng, [rng.randrange(1 << 20), 0x1F]), ramp()):
        add([lmap(1, 60), nop(), nop(), rmm(3, 1, 0, 38, 0)], header)
        add([lmap(1, 60), qmap(1, 56), nop(), nop(), rmm(3, 2, 0, 27, 0), rmm(2, 1, 9, 127, 0)], header)
    for header in (tagged(rng, [0xABCDE]), tagged(rng, [rng.randrange(1 << 20)])):
        add([lmap(2, 92), nop(), nop(), rmm(3, 1, 0, 38, 0)], header)
        add([lmap(1, 28), qmap(2, 88), nop(), nop(), rmm(3, 2, 0, 27, 0)], header)
        add([lmap(2, 60), qmap(1, 24), nop(), nop(), nop(), rmm(0, 1, 17, 90, 20), rmm(1, 2, 100, 40, 0)], header)

    # rule 5 limits, which differ between four and three threads
    header = untagged(rng, [0x5A5A5])
    for slot in range(2, 8):
        add([lmap(1, 60)] + [nop()] * (slot - 1) + [rmm(3, 1, 0, 38, 0)], header)
        add([nop(), qmap(1, 56)] + [nop()] * (slot - 2) + [rmm(3, 2, 0, 27, 0)], header)
    add([nop(), nop(), nop(), nop(), nop(), rmm(3, 1, 0, 38, 0)], header)
    add([nop(), nop(), nop(), nop(), nop(), rmm(3, 2, 0, 27, 0)], header)

    # label operations
    for header in (untagged(rng, [rng.randrange(1 << 20)]), untagged(rng, [rng.randrange(1 << 20)] * 2)):
        add([lmap(1, 60), nop(), nop(), rmm(0, 1, 16, 15, 0), rmm(1, 1, 16, 127, 124)], header)
        add([lmap(1, 60), nop(), nop(), nop(), rmm(0, 1, 16, 15, 0), rmm(1, 1, 16, 127, 124)], header)
        add([lmap(1, 60), push(14), nop(), rmm(4, 1, 32, 127, 96)], header)
        add([lmap(1, 60), qmap(1, 48), push(14), rmm(4, 1, 32, 127, 96), rmm(4, 2, 64, 95, 64), push(14)], header)
        add([pop(14)], header)
        add([pop(14), pop(14)], header)
        add([lmap(1, 60), pop(14), push(14), rmm(4, 1, 32, 127, 96)], header)
    header = tagged(rng, [rng.randrange(1 << 20)])
    add([pop(18)], header)
    add([lmap(2, 92), push(18), nop(), rmm(4, 1, 32, 127, 96)], header)
    add([push(14), push(14)], header)

    # program rules
    add([push(0)] * 5, ramp())
    add([pop(0)] * 5, ramp())
    add([push(0)] * 4 + [pop(0)] * 4, ramp())
    add([push(14), pop(18)], ramp())
    add([pop(20), pop(20), push(24)], ramp())
    add([pop(63)], ramp())
    add([nop(), lmap(1, 60)], untagged(rng, [0x00777]))
    add([qmap(1, 56)], untagged(rng, [0x00777]))
    add([lmap(1, 60), qmap(1, 56), lmap(1, 60), rmm(3, 1, 0, 38, 0), rmm(3, 2, 0, 27, 0), qmap(0, 0)], untagged(rng, [0x00777]))
    add([lmap(7, 60), nop(), nop(), rmm(3, 1, 0, 38, 0)])
    add([lmap(1, 60), qmap(7, 56), nop(), nop(), rmm(3, 2, 0, 27, 0)])
    add([rmm(5, 0, 0, 127, 0), rmm(6, 3, 0, 127, 0), rmm(7, 1, 0, 127, 0)], ramp())
    add([push(14), rmm(3, 3, 0, 15, 8)], ramp())
    add([push(14), rmm(3, 3, 0, 39, 32)], ramp())
    add([rmm(3, 0, 0, 7, 0), push(14)], ramp())
    add([push(0), rmm(3, 3, 0, 0, 127)], ramp())
    add([push(0), rmm(2, 3, 0, 0, 127)], ramp())
    add([push(14), pop(14), rmm(3, 3, 0, 7, 0)], ramp())
    add([push(14), rmm(4, 3, 0, 7, 0)], ramp())
    add([push(20), push(20), rmm(3, 3, 0, 71, 64)], ramp())
    add([push(20), push(20), rmm(3, 3, 0, 79, 72)], ramp())

    # end of the window
    for offset in (48, 52, 60):
        for count in range(1, 5):
            add([push(offset)] * count, ramp())
            add([pop(offset)] * count, ramp())
    add([push(60), pop(60)], ramp())
    add([push(48)] * 4 + [pop(48)] * 2, ramp())
    add([push(48)] * 2 + [pop(48)] * 4, ramp())
    add([push(52)] * 3 + [pop(52)] * 4, ramp())

    return cases


# RANDOM PROGRAMS

def random_rmm(rng):
    pair = rng.randrange(5) if rng.random() < 0.95 else rng.randrange(5, 8)
    return rmm(pair, rng.randrange(4), rng.randrange(128), rng.randrange(128), rng.randrange(128))


def random_program(rng):
    offset = rng.choice([0, 4, 12, 14, 18, 22, 30, 40, 48, 52, 56, 60, rng.randrange(64)])
    instructions = []
    for slot in range(8):
        roll = rng.random()
        if slot == 0 and roll < 0.6:
            instructions.append(lmap(rng.randrange(7), rng.randrange(128)))
        elif slot == 1 and roll < 0.6:
            instructions.append(qmap(rng.randrange(7), rng.randrange(128)))
        elif roll < 0.55:
            instructions.append(random_rmm(rng))
        elif roll < 0.7:
            instructions.append(push(offset if rng.random() < 0.9 else rng.randrange(64)))
        elif roll < 0.85:
            instructions.append(pop(offset if rng.random() < 0.9 else rng.randrange(64)))
        elif roll < 0.95:
            instructions.append(nop())
        else:
            instructions.append(rng.randrange(1 << 32))
    return assemble(instructions)


def random_cases(rng, label_map, qos_map, legal, anything):
    cases = []
    while len(cases) < legal:
        program, header = random_program(rng), rng.randbytes(64)
        if not edit(header, program, label_map, qos_map, 4).error:
            cases.append((program, header))
    for _ in range(anything):
        cases.append((random_program(rng), rng.randbytes(64)))
    return cases


# FILE

def build():
    rng = random.Random(SEED)
    label_map = {index: rng.randrange(1 << LABEL_BITS) for index in range(2048)}
    qos_map = [rng.randrange(1 << QOS_BITS) for _ in range(QOS_ENTRIES)]

    cases = directed(rng) + random_cases(rng, label_map, qos_map, legal=70, anything=50)

    programs = {}
    for program, _ in cases:
        programs.setdefault(program, len(programs))
    if len(programs) > 256:
        raise SystemExit(f"{len(programs)} programs do not fit the microcode store")

    results = {}
    for threads in (3, 4):
        results[threads] = [edit(header, program, label_map, qos_map, threads) for program, header in cases]

    # Load only the label entries that a case reads, to keep the files short.
    used_labels = {result.label_index for result in results[3] + results[4]}
    used_labels = sorted(used_labels - {None})

    for four, three in zip(results[4], results[3]):
        if four != three and not (5 in three.rules and four.rules - {5} == three.rules - {5}):
            raise SystemExit("the two files differ outside rule 5")

    for threads in (4, 3):
        lines = [record(PROGRAM, (entry << 256) | program) for program, entry in programs.items()]
        lines += [record(LABEL_ENTRY, (index << 256) | label_map[index]) for index in used_labels]
        lines += [record(QOS_ENTRY, (index << 256) | value) for index, value in enumerate(qos_map)]
        for (program, header), result in zip(cases, results[threads]):
            lines.append(record(CASE, (programs[program] << 512) | int.from_bytes(header, "big")))
            fields = (int(result.error) << 528) | (result.length << 520) | (result.used << 512) | result.data
            lines.append(record(EXPECTED, fields))
        lines.append(record(END, 0))
        (CASES_DIR / f"directed_t{threads}.hex").write_text("\n".join(lines) + "\n")

    for threads in (4, 3):
        errors = sum(result.error for result in results[threads])
        rules = sorted({rule for result in results[threads] for rule in result.rules})
        print(f"THREADS={threads}: {len(cases)} cases, {errors} with error, rules broken {rules}")
    differ = sum(four != three for four, three in zip(results[4], results[3]))
    print(f"{len(programs)} programs, {len(used_labels)} label entries, {QOS_ENTRIES} QoS entries, {differ} cases differ")


if __name__ == "__main__":
    build()
