0cc02e4f3088049acfffce8c4edf623f7596caa2cea470fc43316d7a31b0bf28  final.def
