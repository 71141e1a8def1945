# passes a start signoff report whose only failures are the drop and the pending list's items
import fnmatch
import json
import sys

report_path, pending_path = sys.argv[1:3]
with open(report_path) as handle:
    report = json.load(handle)
name = report["name"]

pending = []
with open(pending_path) as handle:
    for line in handle:
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])

# the drop is what the tool starts from; anything else that fails must be pending with its reason
unexplained = []
for check, entry in sorted(report["checks"].items()):
    if entry["status"] in ("pass", "n/a"):
        continue
    if entry["status"] == "open":
        print(f"pending by signoff's own list: {check}")
        continue
    if check == "ir" and entry["status"] == "fail":
        print(f"start's drop fails, the tool's starting point: {[item['text'] for item in entry['items'] if item['status'] == 'fail']}")
        continue
    items = [item for item in entry.get("items", []) if item["status"] != "pass"]
    if entry["status"] != "fail" or not items:
        unexplained.append(f"{check}: {entry['status']}")
        continue
    for item in items:
        key = f"{name}:{check}:{item['name']}"
        if any(fnmatch.fnmatchcase(key, pattern) for pattern in pending):
            print(f"pending: {key}")
        else:
            unexplained.append(f"{key}: {item.get('text', item['status'])}")

if unexplained:
    print("start verdict: FAIL")
    for line in unexplained:
        print(f"  {line}")
    sys.exit(1)
print("start verdict: PASS (the drop and the pending items only)")
