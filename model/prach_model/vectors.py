from pathlib import Path

from .arithmetic import pack_complex
from .hexfile import write_hex


def dump_segment(folder, lane, start, offset, root, first, picking):
    """Runs one segment on the lane and writes its vectors into folder."""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    history = pack_complex(lane.history_real, lane.history_imag)
    accumulator_in = lane.accumulator.copy()
    result = lane.segment(start, offset, root, first, picking)

    command = (start, offset, root, int(first), int(picking))
    write_hex(folder / "command.hex", command)
    write_hex(folder / "history.hex", history)
    write_hex(folder / "acc_in.hex", accumulator_in)
    for number, (image_real, image_imag) in enumerate(result.images):
        write_hex(folder / f"pass{number}.hex", pack_complex(image_real, image_imag))
    write_hex(folder / "outputs.hex", result.outputs, 2)
    write_hex(folder / "acc_out.hex", result.accumulator)
    write_hex(folder / "peaks.hex", result.candidates or [])
    return command, result
