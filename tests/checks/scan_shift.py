import sys

chain_count = 24

# lengths and inversions traced in the netlist
traced = {}
scan_flops = None
faults = []
with open(sys.argv[1]) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "scan_flops":
            scan_flops = int(words[1])
        elif words[0] == "chain":
            traced[int(words[1])] = (int(words[2]), int(words[3]))
        elif words[0] == "fault":
            faults.append(line[len("fault "):].strip())
        else:
            sys.exit(f"FAIL unreadable line in {sys.argv[1]}: {line.strip()}")

# scan inputs and outputs, cycle by cycle, bit 23 first
inputs = []
outputs = []
with open(sys.argv[2]) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 2 or len(words[0]) != chain_count or len(words[1]) != chain_count:
            sys.exit(f"FAIL unreadable line in {sys.argv[2]}: {line.strip()}")
        inputs.append(words[0][::-1])
        outputs.append(words[1][::-1])
cycles = len(inputs)


# The length is the delay after which the scan output repeats the scan input, inverted or not,
# over the rest of the run. The rest must be at least as long again, so that every bit loaded
# into the chain is also seen leaving it.
def measure(chain):
    sent = [bit[chain] for bit in inputs]
    seen = [bit[chain] for bit in outputs]
    for delay in range(cycles // 2 + 1):
        for inverted in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(sent[cycle - delay]) ^ inverted
                   for cycle in range(delay, cycles)):
                return delay, inverted
    return None


if scan_flops is None or sorted(traced) != list(range(chain_count)):
    faults.append(f"the netlist trace gives {len(traced)} of {chain_count} chains")
lengths = []
for chain in range(chain_count):
    found = measure(chain)
    if found is None:
        faults.append(f"chain {chain}: scan_out[{chain}] never repeats the pattern shifted in over {cycles} cycles")
        continue
    length, inverted = found
    lengths.append(length)
    if chain in traced and (length, inverted) != traced[chain]:
        faults.append(f"chain {chain}: {length} flops and inversion {inverted} in simulation, "
                      f"{traced[chain][0]} and {traced[chain][1]} in the netlist")

if lengths and max(lengths) - min(lengths) > 1:
    faults.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
if scan_flops is not None and sum(lengths) != scan_flops:
    faults.append(f"the chains shift {sum(lengths)} of the {scan_flops} scan flops")

if faults:
    print("FAIL scan shift")
    for fault in faults:
        print(f"     {fault}")
    sys.exit(1)
print(f"pass scan shift: {chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{sum(lengths)} flops in all, a random pattern of {cycles} bits through each")
