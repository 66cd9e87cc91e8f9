import re
import sys

# Deliberate fault for the fit enable check: the DEF copy loses fit_enable_1, as if synthesis had
# merged it with fit_enable_0.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
merged, count = re.subn(r"^ *- u_gain_fitter\.fit_enable_1\S* \S+ \+ (?:PLACED|FIXED)[^;\n]*;\n", "", text, flags=re.M)
if count != 1:
    sys.exit("fit_enable_1 not found once in the DEF")
open(target, "w").write(merged)
print("u_gain_fitter.fit_enable_1 removed")
