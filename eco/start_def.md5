054152c87845c2d3955c3641c645252f  6_final.def
