e875b02a5c0b66d3b9d1305d9a7f4e44861ba72020c2a56e428509cccf944aa7  6_final.def of release 1.0 (run release-1.0)
