f0f13b0437e827ea97457cfd065c10632813df364da4c04800f691b2ef9ed559  6_final.def of release 1.1 (run release-1.1)
