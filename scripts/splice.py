"""Replace the lines between '# begin generated' and '# end generated' of a file with another file's lines."""
import sys

target, part = sys.argv[1], sys.argv[2]
lines = open(target).read().splitlines(keepends=True)
begin = [i for i, line in enumerate(lines) if line.startswith("# begin generated")]
end = [i for i, line in enumerate(lines) if line.startswith("# end generated")]
if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
    sys.exit(f"splice: {target} needs one '# begin generated' line before one '# end generated' line")
new = open(part).read()
if not new.endswith("\n"):
    new += "\n"
open(target, "w").write("".join(lines[: begin[0] + 1]) + new + "".join(lines[end[0]:]))
