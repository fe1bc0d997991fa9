import argparse
import sys

from .port import port_stream
from .stimulus import StimulusError, parse


def main():
    parser = argparse.ArgumentParser(
        prog="python3 -m qdpmodel",
        description="Expected sampler port beats for a stimulus file, one beat a line: "
        "first last header[95:0] data[1023:0], in hex.",
    )
    parser.add_argument("stimulus", help="stimulus file (write, desc, opnd and reset lines)")
    parser.add_argument("-o", "--output", help="expected beats file (default standard output)")
    arguments = parser.parse_args()

    try:
        with open(arguments.stimulus) as handle:
            issues = parse(handle)
    except (OSError, StimulusError) as error:
        print(f"qdpmodel: {error}", file=sys.stderr)
        return 1

    text = "".join(beat.hex() + "\n" for beat in port_stream(issues))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
