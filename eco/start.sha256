07111522ebfeee6f9a4b331a358c9000632b95f6653a439e4f876c8cd417f517  build/cfr/9_final.v
5661be5f2ef14cb191657463c1951b5c0153a93d1073906c9c7c1fbd813ff458  build/cfr/9_final.def
