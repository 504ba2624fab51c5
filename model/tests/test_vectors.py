"""Unit testbench vectors read back and checked."""

import zlib

from pocono_ref import bch
from pocono_ref import frames as fr
from pocono_ref.vectors import main


def bch_records(path):
    records, current = [], None
    for line in open(path):
        if line.startswith("#"):
            continue
        key, _, rest = line.rstrip("\n").partition(" ")
        if key == "vector":
            current = {"vector": rest.split()}
            records.append(current)
        else:
            current[key] = rest
    return records


def bch_vector_faults(path):
    """Checker: every record must agree with an encode and decode of its own fields."""
    codec, faults = bch.default_codec(), []
    records = bch_records(path)
    for record in records:
        index, errors, status, count = (int(v) for v in record["vector"])
        data, code = bytes.fromhex(record["data"]), bytes.fromhex(record["code"])
        degrees = [int(e) for e in record["errors"].split()]
        received = bytes.fromhex(record["received"])
        if codec.encode(data) != code or bch.flip_bits(code, degrees) != received:
            faults.append(f"vector {index}: code or received word is wrong")
            continue
        got, fixed, roots = codec.decode(received)
        want = fixed[:1024] if got != bch.UNCORRECTABLE else received[:1024]
        if (got, len(roots), len(degrees)) != (status, count, errors) or \
                bytes.fromhex(record["corrected"]) != want:
            faults.append(f"vector {index}: status or corrected data is wrong")
    return faults, len(records)


def crc_vector_faults(path):
    faults, count = [], 0
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        count += 1
        if fields[0] == "crc":
            data = bytes.fromhex(fields[3]) if len(fields) > 3 else b""
            if len(data) != int(fields[1]) or zlib.crc32(data) != int(fields[2], 16):
                faults.append(line[:40])
        else:
            words = [int(w, 16) for w in fields[3:]]
            if len(words) != int(fields[2]) or zlib.crc32(fr.words_to_bytes(words[:-1])) \
                    != words[-1]:
                faults.append(line[:40])
    return faults, count


def test_bch_vectors(tmp_path):
    path = str(tmp_path / "bch.vec")
    assert main(["bch", path]) == 0
    faults, count = bch_vector_faults(path)
    weights = {int(r["vector"][1]) for r in bch_records(path)}
    print(f"\n{count} BCH vectors checked")
    assert faults == [] and weights == set(range(18))


def test_bch_vector_checker_catches_a_bad_codeword(tmp_path):
    # break check: one flipped bit in a codeword line is reported
    path = str(tmp_path / "bch.vec")
    main(["bch", path])
    text = open(path).read().splitlines()
    index = next(i for i, line in enumerate(text) if line.startswith("code "))
    text[index] = text[index][:-1] + ("1" if text[index][-1] == "0" else "0")
    open(path, "w").write("\n".join(text) + "\n")
    faults, _ = bch_vector_faults(path)
    assert len(faults) == 1


def test_crc_vectors(tmp_path):
    path = str(tmp_path / "crc.vec")
    assert main(["crc", path]) == 0
    faults, count = crc_vector_faults(path)
    assert faults == [] and count == 32


def test_crc_vector_checker_catches_a_bad_value(tmp_path):
    # break check: a changed CRC value is reported
    path = str(tmp_path / "crc.vec")
    main(["crc", path])
    text = open(path).read().replace("crc 9 cbf43926", "crc 9 cbf43927")
    open(path, "w").write(text)
    faults, _ = crc_vector_faults(path)
    assert len(faults) == 1
