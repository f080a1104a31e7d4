import sys

log_path, pass_line = sys.argv[1], sys.argv[2]
try:
    lines = open(log_path, errors="replace").read().splitlines()
except OSError as error:
    print(f"FAIL: cannot read {log_path}: {error}")
    sys.exit(1)

error_words = ("FAIL", "ERROR", "Error", "error:", "fatal", "Fatal")
errors = [line for line in lines if any(word in line for word in error_words)]
# The pass line alone is not enough: any error line fails the run.
passed = any(line.startswith(pass_line) for line in lines)
for line in errors[:30]:
    print(f"  {line}")
if errors or not passed:
    reason = f"{len(errors)} error lines" if errors else f"no '{pass_line}' line"
    print(f"FAIL: {log_path}: {reason}")
    sys.exit(1)
print(f"PASS: {log_path}: {[line for line in lines if line.startswith(pass_line)][-1]}")
