top-unlisted-address.patch
