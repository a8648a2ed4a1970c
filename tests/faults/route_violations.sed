# deliberate test bug: three router violations in a copy of the routed layout's slack table
s/^router violations [0-9]+$/router violations 3/
