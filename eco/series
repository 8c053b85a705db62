top-unlisted-address.patch
top-unlisted-bench.patch
