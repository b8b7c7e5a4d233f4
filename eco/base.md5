c63e2baa93b473e3dffe5ca754773038
